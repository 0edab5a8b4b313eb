source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_lane_corners $build_dir/3_place.odb
set_placement_rc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# MEMORY CLOCK PINS
# The tree builder puts the memories on a macro tree of their own, balanced only roughly
# against the flops. Their clock pins come off the clock net here and go back on the register
# tree once it is built.
set memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_clock_pins $iterm
  }
}
foreach iterm $memory_clock_pins {
  $iterm disconnect
}

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets

# MEMORIES ON THE REGISTER TREE
# Each memory gets a tree buffer of its own beside its clock pins. It is driven from the net
# two levels above the nearest leaf buffer of the ungated tree, so that the memory is clocked
# about one stage ahead of the flops around it. That takes some of the 50 ps of hold that the
# memory pins need, and the paths into the memories start at registers beside their pins.
# A clock pin of 25 fF on a leaf net would slow every flop on that leaf.
proc ungated_leaf_buffers {net} {
  set leaves {}
  set front [list $net]
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend front [$output getNet]
          foreach load [[$output getNet] getITerms] {
            if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
              lappend leaves $inst
              break
            }
          }
        }
      }
    }
  }
  return [lsort -unique $leaves]
}

set leaf_buffers [ungated_leaf_buffers $clock_net]
set memory_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set memories {}
foreach iterm $memory_clock_pins {
  dict lappend memories [[$iterm getInst] getName] $iterm
}
set index 0
dict for {memory pins} $memories {
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best 1e18
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set parent_net [[$nearest findITerm A] getNet]
  set parent_net [[[[$parent_net getFirstOutput] getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$index]
  set memory_net [odb::dbNet_create $block clknet_memory_$index]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $memory_net
  foreach iterm $pins {
    $iterm connect $memory_net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Memory %s clocked by %s from %s (leaf %s, %.1f um away)" $memory [$buffer getName] \
    [$parent_net getName] [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
  incr index
}
global_connect

# LEGALIZE
detailed_placement
check_placement -verbose

# TREE AS BUILT
read_constraints_after_tree
report_stage 4_1_cts

save_stage 4_1_cts
