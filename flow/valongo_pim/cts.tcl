source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

early_lane_views
read_top_corners $build/3_4_detail_place.odb
set_top_rc
restrict_cells
read_top_constraints
set insertion [lane_insertion]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# LANE CLOCK PINS
# The tree builder would balance the lanes as macro sinks against the flops, but each lane must be
# clocked earlier than the top's registers by its own insertion delay. Their clk pins come off the
# clock net here and get branches of their own once the register tree is built.
set lane_pins [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "pim_lane"} {
    dict set lane_pins [$inst getName] $iterm
  }
}
if {[dict size $lane_pins] != 8} {
  puts "FAIL clock tree: [dict size $lane_pins] lane clk pins on the clock net, expected 8"
  exit 1
}
dict for {name iterm} $lane_pins {
  $iterm disconnect
}

# REGISTER TREES
# Level balancing across the 25 clock gates and a BUFx16f root gave a mean arrival at SS about
# 90 ps lower, and a tighter spread, than the tree without them.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets
detailed_placement

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# LEAVES ACROSS THE KEEP-OUT
# The builder clusters sinks by distance, not by route, and at 5b2a5a4 one leaf net (buffer against the
# keep-out's west edge) clocked registers on both sides of it: routed 437 um round the keep-out, it gave
# drain station 1 a 1.18 ns clock slew and 480 ps of port skew. A register in the band on the far side of
# the keep-out from its leaf buffer moves to the nearest leaf net on its own side.
set keepout_box {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([$box getDX] - 40 * $dbu) <= 10 && abs([$box getDY] - 60 * $dbu) <= 10} {
    set keepout_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout_box eq ""} {
  puts "FAIL clock tree: no hard placement blockage of 40 x 60 um for the keep-out"
  exit 1
}
lassign $keepout_box keepout_west keepout_south keepout_east keepout_north
proc keepout_side {box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < $::keepout_south - 4000 || $y > $::keepout_north + 4000} { return "" }
  if {$x < $::keepout_west} { return west }
  if {$x > $::keepout_east} { return east }
  return ""
}
# The registers and clock gates on the far side get a leaf of their own: a copy of their leaf buffer,
# fed by the same parent net and placed at their centre, so that they keep their clock gate and their
# level in the tree and are clocked over a short wire on their own side. At f8cdc40 the gates of drain
# station 1 and column station 1 (x = 148 um) hung on two leaves of clk whose buffers stood at
# x = 89.7 um west of the keep-out, and their registers were clocked about 120 ps late on the route
# (hold -80.4 ps at FF into drain station 1, port skew 119.8 ps at column station 1). Moving such a
# sink to the nearest other leaf of its clock net on its own side, the rule at 743a893, put drain
# station 0's out_valid register on clknet_leaf_63_clk_regs, 178 ps of wire away at SS on the global
# route, the worst setup path of that run (runs/valongo_pim/crossing.rst, trial S2). Buffers and the
# builder's dummy loads stay where they are.
set leaves {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lappend leaves [list $net [keepout_side [[$driver getInst] getBBox]] $driver $root]
}
set moved 0
set split {}
foreach leaf $leaves {
  lassign $leaf net side driver root
  if {$side eq ""} continue
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
    set sink_side [keepout_side [[$iterm getInst] getBBox]]
    if {$sink_side ne "" && $sink_side ne $side} { lappend far $iterm }
  }
  if {![llength $far]} continue
  set xs {}
  set ys {}
  foreach iterm $far {
    lassign [centre [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set location [list [expr {round([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {round([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  # The copy is fed from the parent net of the nearest leaf of the same clock net on the sinks' side,
  # so that its input wire doesn't cross the keep-out either: fed from its own leaf's parent west of
  # the keep-out, the copy for drain station 1's out_valid came 141 ps late at FF on the global route
  # (trial T, runs/valongo_pim/crossing.rst).
  set driver_inst [$driver getInst]
  set feed [[$driver_inst findITerm A] getNet]
  set sink_side [keepout_side [[[lindex $far 0] getInst] getBBox]]
  set best_distance -1
  foreach other $leaves {
    lassign $other - other_side other_driver other_root
    if {$other_root ne $root || $other_side ne $sink_side} continue
    lassign [centre [[$other_driver getInst] getBBox]] ox oy
    set distance [expr {abs($ox - [lindex $location 0]) + abs($oy - [lindex $location 1])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set feed [[[$other_driver getInst] findITerm A] getNet]
    }
  }
  set name clkbuf_split_[llength $split]
  set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
  set copy_net [odb::dbNet_create $block clknet_split_[llength $split]]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $feed
  [$copy findITerm Y] connect $copy_net
  $copy setLocation {*}$location
  $copy setPlacementStatus PLACED
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
    incr moved
  }
  lappend split "[$net getName] ([llength $far]) to $name fed from [$feed getName] at [join [lmap value $location {format %.1f [expr {$value / double($dbu)}]}] {, }] um"
}
puts "leaves across the keep-out: [llength $split][expr {[llength $split] ? " ([join $split {; }])" : ""}], $moved registers and clock gates moved to a copy of their leaf buffer on their own side"

# SINKS ON BRANCH NETS
# The builder can leave a register on a branch net, one that also drives the tree's buffers: on the
# fb5f97f build u_sequencer.illegal_cmd hung on clknet_3_5_0_clk_regs, 93.7 um from that net's
# buffer, which also drives the repeater to nine leaves on the north strip; at sign-off its clock pin
# read 82.3 ps of slew at TT (60 allowed) and came 61.7 ps before the port registers' mean (55.6
# allowed). Such a register or clock gate moves to the nearest leaf net of the same root, on its own
# side of the keep-out, so that it has a leaf's level and a short clock wire.
set branch_moves {}
foreach net [$block getNets] {
  if {![regexp {^clknet_[0-9]+_[0-9]+_[0-9]+_(.+)$} [$net getName] -> root]} continue
  set sinks {}
  set drives_tree 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG)} $master]} {
      lappend sinks $iterm
    } elseif {[regexp {^BUF} $master]} {
      # The builder's dummy loads (clkload*) are buffers whose output drives nothing.
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { set drives_tree 1 }
    }
  }
  if {!$drives_tree || ![llength $sinks]} continue
  foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [centre [$inst getBBox]] x y
    set sink_side [keepout_side [$inst getBBox]]
    set best {}
    set best_distance -1
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_side leaf_driver leaf_root
      if {$leaf_root ne $root} continue
      if {$sink_side ne "" && $leaf_side ne "" && $leaf_side ne $sink_side} continue
      lassign [centre [[$leaf_driver getInst] getBBox]] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best $leaf_net
      }
    }
    if {$best eq ""} {
      puts "FAIL clock tree: [$inst getName] hangs on the branch net [$net getName] and its root $root has no leaf net"
      exit 1
    }
    $iterm disconnect
    $iterm connect $best
    lappend branch_moves [format "%s from %s to %s (%.1f um from its buffer)" [$inst getName] [$net getName] \
      [$best getName] [expr {$best_distance / double($dbu)}]]
  }
}
puts "sinks on branch nets: [llength $branch_moves][expr {[llength $branch_moves] ? " ([join $branch_moves {; }])" : ""}]"
set_propagated_clock [all_clocks]

# Register tree padding goes between the clk port net and the tree that the builder hung on it.
set register_loads [lmap iterm [$clock_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
puts "clk port drives [join [lmap iterm $register_loads {[$iterm getInst] getName}] {, }]"

# LANE BRANCHES
# The branches start at a root buffer beside the clk port, so they share only the port with the
# register tree and don't depend on where the builder put its own root. Each runs along the north
# strip, and for a south lane down the channel nearest its pin and along the south strip, with a
# BUFx16f every 110 um and a last one beside the pin. Buffers can only stand in the strips,
# the channels and the band.

proc points_along {path spacing} {
  set points {}
  set carried 0.0
  lassign [lindex $path 0] x0 y0
  foreach corner [lrange $path 1 end] {
    lassign $corner x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set along [expr {$spacing - $carried}]
    while {$along < $length} {
      set fraction [expr {$along / double($length)}]
      lappend points [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
      set along [expr {$along + $spacing}]
    }
    set carried [expr {$length - ($along - $spacing)}]
    set x0 $x1
    set y0 $y1
  }
  return $points
}

proc add_buffer {master name input_net location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $net
}

set north_row_top 0
set south_row_bottom [$die yMax]
set columns {}
dict for {name iterm} $lane_pins {
  set box [[$block findInst $name] getBBox]
  if {[$box yMin] > [$die yMax] / 2} {
    set north_row_top [expr {max($north_row_top, [$box yMax])}]
  } else {
    set south_row_bottom [expr {min($south_row_bottom, [$box yMin])}]
  }
  lappend columns [list [$box xMin] [$box xMax]]
}
set north_y [expr {($north_row_top + [$die yMax]) / 2}]
set south_y [expr {($south_row_bottom + [$die yMin]) / 2}]
set columns [lsort -integer -index 0 -unique $columns]
set channels {}
for {set i 1} {$i < [llength $columns]} {incr i} {
  lappend channels [expr {([lindex $columns [expr {$i - 1}] 1] + [lindex $columns $i 0]) / 2}]
}

lassign [centre [[lindex [$clock_port getBPins] 0] getBBox]] root_x
set root_location [list $root_x [expr {round($north_y)}]]
set lane_root_net [add_buffer BUFx16f_ASAP7_75t_L clk_lane_root $clock_net $root_location]
set spacing [expr {110 * $dbu}]
set branches [dict create]
dict for {name iterm} $lane_pins {
  regexp {(\d+)$} $name -> index
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set path [list $root_location]
  if {$pin_y > [$die yMax] / 2} {
    lappend path [list $pin_x $north_y] [list $pin_x $pin_y]
    set pin_side [list $pin_x [expr {$pin_y + 540}]]
  } else {
    set channel [lindex $channels 0]
    foreach candidate $channels {
      if {abs($candidate - $pin_x) < abs($channel - $pin_x)} { set channel $candidate }
    }
    lappend path [list $channel $north_y] [list $channel $south_y] [list $pin_x $south_y] [list $pin_x $pin_y]
    set pin_side [list $pin_x [expr {$pin_y - 1080}]]
  }
  set net [add_buffer BUFx16f_ASAP7_75t_L clk_lane${index}_0 $lane_root_net $root_location]
  set stage 1
  foreach point [points_along $path $spacing] {
    set net [add_buffer BUFx16f_ASAP7_75t_L clk_lane${index}_$stage $net $point]
    incr stage
  }
  $iterm connect [add_buffer BUFx12_ASAP7_75t_L clk_lane${index}_$stage $net $pin_side]
  dict set branches $name [dict create feed $net last [[$block findInst clk_lane${index}_$stage] findITerm A] \
    location $pin_side prefix clk_lane$index]
  puts "$name: branch of [expr {$stage + 1}] buffers"
}

# BALANCE
# The target at each lane's clk pin is the register mean less the lane's insertion, at SS. If the
# latest branch misses it, the register tree is delayed at its root, and every other branch is
# padded with BUFx2 stages ahead of its last buffer. The delay per stage is measured as it goes.
proc set_padding {feed loads location count prefix} {
  set old {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}_delay* [$inst getName]]} { lappend old $inst }
  }
  foreach inst $old {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
  set net $feed
  for {set i 0} {$i < $count} {incr i} {
    set net [add_buffer BUFx2_ASAP7_75t_L ${prefix}_delay$i $net $location]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

proc lane_errors {} {
  global branches insertion
  detailed_placement
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set target [expr {$mean - [dict get $insertion slow]}]
  set errors [dict create]
  dict for {name branch} $branches {
    dict set errors $name [expr {[clock_pin_arrival [get_pins $name/clk] slow] - $target}]
  }
  puts [format "register mean %.1f ps, lane target %.1f ps: %s" $mean $target \
    [join [lmap {name error} $errors {format "%s %+.1f" $name $error}] {, }]]
  return $errors
}

# CLOCK GATE BALANCE
# The builder leaves a few gated subtrees well ahead of the rest (the write skid's by about 50 ps
# at SS), and each scan hop out of them then needs hold buffers. A gate whose registers' median
# arrival is more than 10 ps ahead of the register mean gets BUFx2 stages ahead of its clock pin.
proc gate_registers {gate} {
  set pins {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend front [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $pins
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set gates [dict create]
set index 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  dict set gates $index [dict create inst $inst pins [gate_registers $inst] stages 0 step 20.0]
  incr index
}
for {set round 0} {$round < 3} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set changed 0
  dict for {index gate} $gates {
    set ahead [expr {$mean - [median [lmap pin [dict get $gate pins] {clock_pin_arrival $pin slow}]]}]
    if {[dict exists $gate ahead] && [dict get $gate added]} {
      set step [expr {([dict get $gate ahead] - $ahead) / [dict get $gate added]}]
      if {$step > 5.0} { dict set gates $index step $step }
    }
    dict set gates $index ahead $ahead
    dict set gates $index added 0
    if {$ahead <= 10.0} continue
    set added [expr {int(round($ahead / [dict get $gates $index step]))}]
    if {!$added} continue
    set stages [expr {[dict get $gate stages] + $added}]
    dict set gates $index stages $stages
    dict set gates $index added $added
    set inst [dict get $gate inst]
    set clock_pin [$inst findITerm CLK]
    set feed [$clock_pin getNet]
    if {[string match clk_gate${index}_delay* [[[$feed getFirstOutput] getInst] getName]]} {
      set feed [[[$block findInst clk_gate${index}_delay0] findITerm A] getNet]
    }
    set_padding $feed [list $clock_pin] [centre [$inst getBBox]] $stages clk_gate$index
    puts [format "%s: registers %.1f ps ahead of the mean, %d stages" [$inst getName] $ahead $stages]
    set changed 1
  }
  if {!$changed} break
}

set tolerance 6.0
set register_location [centre [[[lindex $register_loads 0] getInst] getBBox]]
set register_stages 0
set register_step 20.0
set errors [lane_errors]
for {set round 0} {$round < 4} {incr round} {
  set latest [tcl::mathfunc::max {*}[dict values $errors]]
  if {$latest <= $tolerance} break
  set before $latest
  set added [expr {int(ceil($latest / $register_step))}]
  incr register_stages $added
  set_padding $clock_net $register_loads $register_location $register_stages clk_register
  set errors [lane_errors]
  set register_step [expr {max(5.0, ($before - [tcl::mathfunc::max {*}[dict values $errors]]) / $added)}]
}

set lane_stages [dict create]
set lane_steps [dict create]
dict for {name branch} $branches {
  dict set lane_stages $name 0
  dict set lane_steps $name 20.0
}
for {set round 0} {$round < 6} {incr round} {
  set changed {}
  dict for {name error} $errors {
    if {abs($error) <= $tolerance} continue
    set count [expr {max(0, [dict get $lane_stages $name] + int(round(-$error / [dict get $lane_steps $name])))}]
    if {$count == [dict get $lane_stages $name]} continue
    dict set changed $name [list $error [expr {$count - [dict get $lane_stages $name]}]]
    dict set lane_stages $name $count
    set branch [dict get $branches $name]
    set_padding [dict get $branch feed] [list [dict get $branch last]] [dict get $branch location] $count [dict get $branch prefix]
  }
  if {![dict size $changed]} break
  set errors [lane_errors]
  dict for {name change} $changed {
    lassign $change before added
    set step [expr {([dict get $errors $name] - $before) / $added}]
    if {$step > 5.0} { dict set lane_steps $name $step }
  }
}
puts "register tree delayed by $register_stages stages, lane padding $lane_stages"

# LEGALIZE
global_connect
detailed_placement
check_placement -verbose

# TREE AS BUILT
read_constraints_after_tree
set worst [report_lane_clocks $insertion]
report_stage 4_1_cts
if {$worst > 20.0} {
  puts [format "FAIL lane clocks: a lane clk pin is %.1f ps off its target at SS (20 allowed)" $worst]
  exit 1
}

write_db $build/4_1_cts.odb
