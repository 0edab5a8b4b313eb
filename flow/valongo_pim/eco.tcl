source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] lane_lib.tcl]

# ECO ON THE ROUTED DATABASE
# The tree, the lanes' clock padding and the repairs before routing were judged on estimated wires;
# on the extracted route the registers' clock spreads wider, the lanes' clk pins come early, and hold,
# slew and a few setup paths miss. The clock balance stage (clock_eco.tcl) sets the gates and lanes
# against the register mean on routes of its own first. This stage mends the rest on the route's own
# extraction, clock first:
# - the lanes' clock branches become LVT and each lane still early gets a detour; a register alone on
#   a leaf fed across the keep-out moves to a short chain on its own side; a leaf over the clock slew
#   limit is split; a late branch's distant buffer moves to its loads; the edits are legalized with
#   every other cell locked;
# - threshold-voltage swaps between LVT and RVT twins, which share footprint and pins (lane clock
#   branches, then hold, then setup), judged on the edited clock, so that no wire moves;
# - slew, setup and hold are repaired with buffers and the kit's delay cells; the new cells are
#   legalized with every other cell locked, the nets of new, resized and abutting cells are routed
#   again, and the detailed router mends the rest.
# On the 88a223f route the swaps came before the clock edits, and the hold swaps, judged on the
# unedited clock, left hold at -109.6 ps.
# The first buffer form of this stage (a23cf27) extracted the route in its own session, which drops
# the router's patches, and its detailed route then met hundreds of thousands of violations; with the
# extraction in a child session the same kind of repair routed (runs/valongo_pim/eco.rst).
read_top_corners $build/5_3_clock.odb
set_thread_count 12
set_top_rc
# Nets that this stage changes or makes are estimated from placement, every other net keeps its
# extraction (read_with_estimates). Clock wires are estimated on M6, as for the tree: on the 88a223f
# route a lane clock detour (two BUFx16f, 110 um out and back) read +97.0 / +66.9 ps at SS / FF so
# estimated, and +168.6 / +132.7 ps with the platform's own clock wire values; six routed detours
# measured 92 to 159 ps at SS, 132 ps on average (runs/valongo_pim/clock.rst, Detour trial).
restrict_cells
set block [ord::get_db_block]
set start [clock seconds]
proc elapsed {} { return [expr {[clock seconds] - $::start}] }

# EXTRACTED PARASITICS
# Extraction drops the router's patches from the database it runs on, and this stage writes its
# database, so the route is extracted by a session of its own that writes only the SPEF. With the
# extraction in this session, the 4c25b4e route's sign-off run found no patch on any wire and failed
# routing and drc on thousands of corner-spacing and via enclosure markers that the detailed route
# had mended (32,781 of V1.M2.EN.2 alone).
proc extract_apart {db_file spef_file tag} {
  global build
  set extract_script $build/5_3_eco_extract_$tag.tcl
  set handle [open $extract_script w]
  puts $handle "# Written by flow/valongo_pim/eco.tcl, which runs it."
  puts $handle "source [file join [file dirname [info script]] session.tcl]"
  puts $handle "source [file join [file dirname [info script]] stage_report.tcl]"
  puts $handle "read_top_corners $db_file"
  puts $handle {define_process_corner -ext_model_index 0 X}
  puts $handle {extract_parasitics -ext_model_file $platform/rcx_patterns.rules}
  puts $handle "write_spef $spef_file"
  close $handle
  file delete $spef_file
  if {[catch {exec openroad -no_init -exit $extract_script > $build/logs/5_3_eco_extract_$tag.log 2>@1} message]} {
    puts "FAIL ECO: extraction session failed ($message), see $build/logs/5_3_eco_extract_$tag.log"
    exit 1
  }
  if {![file exists $spef_file]} {
    puts "FAIL ECO: extraction session wrote no $spef_file"
    exit 1
  }
}
extract_apart $build/5_3_clock.odb $build/5_3_eco_before.spef before

# Nets that this stage changes are estimated from placement, and every other net keeps its
# extraction. A SPEF read replaces every parasitic of its corner, so a net that the file leaves out
# has no wire at all: until this stage merged the two, the nets that its edits changed or made were
# timed with no wire after each reload (a lane's clock detour read +39.5 ps at SS where its
# placement estimate gives +168.5 ps). So the extraction is written again without the changed nets'
# sections, the placement estimate of every net is written for each corner by estimate_parasitics,
# and the estimate's section of each net that the extraction then lacks is appended in the
# extraction's units; the merged file is read for its corner. Names in the SPEF's name map carry
# escapes that the database's names don't.
proc write_spef_without {source target names} {
  upvar present present
  set present [dict create]
  set skip [dict create]
  foreach name $names { dict set skip [string map {\\ {}} $name] 1 }
  set in [open $source r]
  set out [open $target w]
  set ids [dict create]
  set id_names [dict create]
  set in_nets 0
  set dropping 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {!$in_nets} {
      if {[string match {\*D_NET *} $line]} {
        set in_nets 1
      } else {
        if {[regexp {^(\*\d+)\s+(\S+)\s*$} $line -> id name]} {
          set plain [string map {\\ {}} $name]
          dict set id_names $id $plain
          if {[dict exists $skip $plain]} { dict set ids $id 1 }
        }
        puts $out $line
        continue
      }
    }
    if {[string match {\*D_NET *} $line]} {
      set key [lindex [split $line] 1]
      set plain [expr {[dict exists $id_names $key] ? [dict get $id_names $key] : [string map {\\ {}} $key]}]
      set dropping [expr {[dict exists $ids $key] || [dict exists $skip $plain]}]
      if {$dropping} { incr dropped } else { dict set present $plain 1 }
    }
    if {!$dropping} { puts $out $line }
    if {$dropping && [string match {\*END*} $line]} { set dropping 0 }
  }
  close $in
  close $out
  return $dropped
}
# Appends to $target the sections of $estimate (OpenROAD's estimate: PS, FF, KOHM, no name map) of
# every net not in $present, converted to the extraction's units (NS, PF, OHM); returns their count.
proc append_estimates {estimate target present} {
  set in [open $estimate r]
  set header [read $in 4096]
  seek $in 0
  if {![regexp {\*C_UNIT 1 FF} $header] || ![regexp {\*R_UNIT 1 KOHM} $header]} {
    puts "FAIL ECO: $estimate is not in FF and KOHM"
    exit 1
  }
  set out [open $target a]
  set part ""
  set keep 0
  set count 0
  # Lines are split on spaces, never read as Tcl lists, which would drop the names' escapes.
  while {[gets $in line] >= 0} {
    set fields [split [string trim $line] " "]
    if {[string match {\*D_NET *} $line]} {
      set name [lindex $fields 1]
      set keep [expr {![dict exists $present [string map {\\ {}} $name]]}]
      if {$keep} {
        incr count
        puts $out "*D_NET $name [expr {[lindex $fields 2] / 1000.0}]"
      }
      set part ""
      continue
    }
    if {!$keep} continue
    switch -glob -- $line {
      {\*CONN*} { set part conn; puts $out $line }
      {\*CAP*} { set part cap; puts $out $line }
      {\*RES*} { set part res; puts $out $line }
      {\*END*} { set part ""; set keep 0; puts $out $line; puts $out "" }
      default {
        if {$part eq "cap" && [llength $fields] >= 3} {
          puts $out "[join [lrange $fields 0 end-1] { }] [expr {[lindex $fields end] / 1000.0}]"
        } elseif {$part eq "res" && [llength $fields] == 4} {
          puts $out "[join [lrange $fields 0 end-1] { }] [expr {[lindex $fields end] * 1000.0}]"
        } else {
          puts $out $line
        }
      }
    }
  }
  close $in
  close $out
  return $count
}
# Extraction without the nets in $names, estimates for those and for every new net; $rewrite 0
# keeps the last extraction file (the same names) and renews only the estimates.
proc read_with_estimates {names tag {rewrite 1}} {
  global build
  set edited $build/5_3_eco_$tag.spef
  if {$rewrite || ![file exists $edited]} {
    set dropped [write_spef_without $build/5_3_eco_before.spef $edited $names]
    set ::present_$tag $present
  } else {
    set dropped -1
  }
  upvar #0 present_$tag kept
  estimate_parasitics -placement -spef_file $build/5_3_eco_estimate.spef
  foreach corner {slow fast} {
    set merged $build/5_3_eco_${tag}_$corner.spef
    file copy -force $edited $merged
    set ::estimated_nets [append_estimates $build/5_3_eco_estimate_$corner.spef $merged $kept]
    read_spef -corner $corner $merged
  }
  return $dropped
}
proc reload_parasitics {{rewrite 1}} {
  global build extra_nets
  set names [dict keys $extra_nets]
  set dropped [read_with_estimates $names edited $rewrite]
  if {$rewrite && $dropped != [llength $names]} {
    puts "FAIL ECO: [llength $names] changed nets, but $dropped of them found in $build/5_3_eco_before.spef"
    exit 1
  }
}
read_spef -corner slow $build/5_3_eco_before.spef
read_spef -corner fast $build/5_3_eco_before.spef
read_constraints_after_tree none

proc figures {} {
  set setup [slack_ps slow max]
  set hold [expr {min([slack_ps fast min], [slack_ps slow min])}]
  scan_enable 1
  set hold [expr {min($hold, [slack_ps fast min], [slack_ps slow min])}]
  scan_enable 0
  return [list $setup $hold]
}
lassign [figures] setup_before hold_before
puts [format "ECO before: setup %.1f ps at SS, hold %.1f ps (worst of SS and FF, both modes) (%d s)" \
  $setup_before $hold_before [elapsed]]

set report_dir $build/reports
file mkdir $report_dir
set_routing_layers -signal M2-M7 -clock M4-M7
set dbu [$block getDbUnitsPerMicron]

# Cells as they stand before any edit, so that new, resized and moved ones can be told. A cell that
# only became its other threshold voltage's twin keeps its footprint and pins, and counts as unchanged.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc vt_base {master} { return [regsub {_ASAP7_75t_[LR]$} $master {}] }
proc same_cell {inst} {
  global before
  set name [$inst getName]
  if {![dict exists $before $name]} { return 0 }
  lassign [dict get $before $name] master location
  return [expr {[vt_base [[$inst getMaster] getName]] eq [vt_base $master] && [$inst getLocation] eq $location}]
}
set extra_nets [dict create]
# The router's incremental mode starts before the first edit, so that every cell that the edits and
# the repair add, move or remove marks its nets for the incremental route. Started after the clock
# edits, it read the moved buffers' old guides, and setup repair stopped with GRT-0703 (no segment
# at the pin's position).
global_route -start_incremental -congestion_iterations 10 -allow_congestion

# VT TWINS
# A cell's twin of the other threshold voltage and its flavour, or "" where there is none. Cells are
# the timer's objects, since a name with brackets is a pattern to get_cells. Swaps go through the
# timer, which changes the database's master as well.
proc twin {cell} {
  if {![regexp {^(.+)_ASAP7_75t_([LR])$} [get_property $cell ref_name] -> base vt]} { return "" }
  set other [expr {$vt eq "L" ? "R" : "L"}]
  set cells [get_lib_cells -quiet */${base}_ASAP7_75t_$other]
  if {![llength $cells]} { return "" }
  return [list [lindex $cells 0] $other]
}
proc swap {cell} {
  replace_cell $cell [lindex [twin $cell] 0]
}
set swaps [dict create lane_clock 0 hold 0 setup 0 reverted 0]

# LANE CLOCK PINS
# Each lane's clk pin plus its insertion should stand within 20 ps of the mean arrival at the top's
# registers at SS and at FF. On the 88a223f route the lanes stood 51 to 97 ps early at SS and 30 to
# 98 ps at FF (the register mean at SS was 492.8 ps on the tree repair's estimate and 582.0 ps on the
# route's extraction); the swaps of this section alone left them up to 76 ps early at FF, and the
# hold repair that followed (4,165 buffers on 1,434 endpoints) was judged against lane clocks that
# the lane clock stage moves later. So first every branch cell becomes LVT and each lane still more
# than 20 ps early gets the lane clock stage's detour (lane_lib.tcl), legalized with the other clock
# edits below; after them a swap of a padding or branch cell is kept while it lowers the worse of the
# two offsets (LANE CLOCK SWAPS). The lane clock stage sets the padding again on the last route's
# extraction.
set insertion [lane_insertion]
set lane_vt [lane_branch_lvt]
set lvt_offsets [lane_all_offsets]
lane_show ECO "lane clocks all LVT ($lane_vt swaps), SS/FF" $lvt_offsets
set plans [lane_detour_plans $lvt_offsets ECO]
lassign [lane_add_detours $plans eco_detour ECO] detour_nets detour_new_nets detour_cells
dict for {name net} $detour_nets { dict set extra_nets $name $net }

# REGISTERS ON A LEAF FED ACROSS THE KEEP-OUT
# At b0a9abc drain station 0's out_valid register (x = 49 um) hung alone on clknet_leaf_63_clk_regs,
# whose buffer stood at the keep-out's west edge (x = 89.7 um) and was fed from x = 235 um across the
# keep-out: it was clocked 115 ps after the register mean at SS (the worst port skew) and set the
# worst hold path (-54.8 ps at FF). Such a leaf's registers move to a chain of BUFx4 beside them, fed
# from the nearest net of the ungated clock whose driver is on their own side; the chain's length is
# the one that puts them nearest the register mean at SS and FF on this extraction. The old leaf
# buffer and its dummy loads go, and its parent net is routed again.
set keepout_box {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([$box getDX] - 40 * $dbu) <= 10 && abs([$box getDY] - 60 * $dbu) <= 10} {
    set keepout_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout_box eq ""} {
  puts "FAIL ECO: no hard placement blockage of 40 x 60 um for the keep-out"
  exit 1
}
lassign $keepout_box keepout_west keepout_south keepout_east keepout_north
proc keepout_side {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < $::keepout_south - 4000 || $y > $::keepout_north + 4000} { return "" }
  if {$x < $::keepout_west} { return west }
  if {$x > $::keepout_east} { return east }
  return ""
}
# The ungated clock's nets are those of the trees of clk itself (the gate tree) and of clk_regs.
proc ungated {net} { return [regexp {^clknet_(leaf_\d+|[\d_]+)_clk(_regs)?$} [$net getName]] }
set edits {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_clk(_regs)?$} [$net getName]]} continue
  set leaf [[$net getFirstOutput] getInst]
  set side [keepout_side $leaf]
  if {$side eq ""} continue
  set parent [[$leaf findITerm A] getNet]
  set parent_side [keepout_side [[$parent getFirstOutput] getInst]]
  if {$parent_side eq "" || $parent_side eq $side} continue
  set registers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master] && [keepout_side [$iterm getInst]] eq $side} {
      lappend registers $iterm
    } elseif {![string match clkload* [[$iterm getInst] getName]]} {
      incr others
    }
  }
  if {![llength $registers] || $others} continue
  lappend edits [list $net $leaf $parent $side $registers]
}
set clock_lines {}
set chain_index 0
foreach edit $edits {
  lassign $edit net leaf parent side registers
  set xs {}
  set ys {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set feed ""
  set best -1
  foreach other [$block getNets] {
    if {$other eq $net || [$other getSigType] ne "CLOCK" || ![ungated $other]} continue
    set driver [$other getFirstOutput]
    if {$driver eq "NULL" || [keepout_side [$driver getInst]] ne $side} continue
    if {[[$driver getInst] findITerm A] ne "NULL" && [[[[$driver getInst] findITerm A] getNet] getName] eq [$net getName]} continue
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set feed $other
    }
  }
  if {$feed eq ""} {
    lappend clock_lines "[$net getName]: no clock net of its own side to feed it, left as it was"
    continue
  }
  set leaf_name [$leaf getName]
  set leaf_net_name [$net getName]
  foreach iterm $registers { $iterm disconnect }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { odb::dbInst_destroy [$iterm getInst] }
  }
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $net
  dict set extra_nets [$parent getName] $parent
  dict set extra_nets [$feed getName] $feed
  set prefix clk_eco$chain_index
  incr chain_index
  set best_count 0
  set best_error -1
  for {set count 1} {$count <= 6} {incr count} {
    foreach inst [$block getInsts] {
      if {[string match ${prefix}_* [$inst getName]]} {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
      }
    }
    set chain $feed
    for {set i 0} {$i < $count} {incr i} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${prefix}_$i]
      set out [odb::dbNet_create $block ${prefix}_net$i]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $chain
      [$buffer findITerm Y] connect $out
      $buffer setLocation [expr {$cx + 2 * $dbu + $i * $dbu}] $cy
      $buffer setPlacementStatus PLACED
      set chain $out
    }
    foreach iterm $registers {
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $chain
    }
    reload_parasitics [expr {$count == 1}]
    sta::worst_slack_scene [sta::find_scene slow] max
    set error 0.0
    foreach corner {slow fast} {
      set mean [mean_clock_arrival clk $corner]
      foreach iterm $registers {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set error [expr {max($error, abs([clock_pin_arrival $pin $corner] - $mean))}]
      }
    }
    if {$best_error < 0 || $error < $best_error} {
      set best_error $error
      set best_count $count
    }
  }
  if {$best_count != 6} {
    foreach inst [$block getInsts] {
      if {[regexp "^${prefix}_(\\d+)\$" [$inst getName]] && [lindex [split [$inst getName] _] end] >= $best_count} {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
      }
    }
    set chain [expr {$best_count ? [$block findNet ${prefix}_net[expr {$best_count - 1}]] : $feed}]
    foreach iterm $registers {
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $chain
    }
  }
  lappend clock_lines [format "%s (%d registers, buffer %s) to %d BUFx4 fed from %s, %.1f ps from the register mean at worst (estimate)" \
    $leaf_net_name [llength $registers] $leaf_name $best_count [$feed getName] $best_error]
}
reload_parasitics
puts "ECO leaves fed across the keep-out: [llength $edits][expr {[llength $clock_lines] ? " ([join $clock_lines {; }])" : ""}] ([elapsed] s)"

# CLOCK SLEW ON A LEAF
# The clock-pin slew limit is 60 ps at TT; this session has SS and FF, and on these wires TT reads
# about 4% under SS, so a register clock pin over 66 ps at SS counts as a miss. At b0a9abc three
# merge FIFO registers on clknet_leaf_15_u_merge_fifo.out_clk read 92.6 ps at TT: the leaf's 14 pins
# span 40 um and its route took 103 um, mostly on M3 and M4. The half of such a leaf's sinks further
# from its buffer moves to a copy of the buffer, fed by the same net and placed at their centre.
sta::worst_slack_scene [sta::find_scene slow] max
set slow_leaves [dict create]
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "pim_lane"} continue
  set slew [get_property $pin slew_max]
  if {$slew <= 66.0} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict set slow_leaves [$net getName] [list $net $slew]
}
set slew_lines {}
set split_index 0
dict for {name entry} $slow_leaves {
  lassign $entry net slew
  set driver [[$net getFirstOutput] getInst]
  set dx [[$driver getBBox] xMin]
  set dy [[$driver getBBox] yMin]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
  }
  set sinks [lsort -integer -index 0 $sinks]
  set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
  if {![llength $far]} continue
  set xs [lmap entry $far {lindex $entry 2}]
  set ys [lmap entry $far {lindex $entry 3}]
  set location [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_eco_split_$split_index]
  set copy_net [odb::dbNet_create $block clknet_eco_split_$split_index]
  incr split_index
  $copy_net setSigType CLOCK
  set feed [[$driver findITerm A] getNet]
  [$copy findITerm A] connect $feed
  [$copy findITerm Y] connect $copy_net
  $copy setLocation {*}$location
  $copy setPlacementStatus PLACED
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $copy_net
  }
  dict set extra_nets [$net getName] $net
  dict set extra_nets [$feed getName] $feed
  lappend slew_lines [format "%s (%.1f ps at SS): %d of %d sinks to %s" $name $slew [llength $far] [llength $sinks] [$copy getName]]
}
reload_parasitics
puts "ECO clock leaves over the slew limit: [dict size $slow_leaves][expr {[llength $slew_lines] ? " ([join $slew_lines {; }])" : ""}] ([elapsed] s)"

# LATE BRANCHES
# On the b0a9abc route the registers of nine leaves in the north strip (the channel interface's
# beat_data, port registers) were clocked 72 to 77 ps after the register mean at SS and 81 to 87 ps
# at FF: their parent buffer, clkbuf_3_5_0_clk_regs, stood in the band 111 um south of its leaves and
# drove them over 111 um of M5 in a channel, so that all nine leaf buffers loaded the far end of a
# long wire. A register more than 40 ps after the mean at SS or FF has its clock path read upwards
# from its leaf buffer for four buffers; the first that stands more than 60 um from the centre of
# its loads moves to that centre, so that the long wire carries one load. At most four buffers move.
sta::worst_slack_scene [sta::find_scene slow] max
set late_pins [dict create]
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "pim_lane"} continue
  lappend register_pins $pin
}
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  foreach pin $register_pins {
    if {[clock_pin_arrival $pin $corner] > $mean + 40.0} { dict set late_pins [get_full_name $pin] $pin }
  }
}
proc loads_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
set far_buffers [dict create]
dict for {name pin} $late_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set level 0} {$level < 4} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lassign [loads_centre $inst] cx cy
    lassign [$inst getLocation] bx by
    if {abs($cx - $bx) + abs($cy - $by) > 60 * $dbu} {
      dict set far_buffers [$inst getName] $inst
      break
    }
    set net [[$inst findITerm A] getNet]
  }
}
set move_lines {}
foreach name [lrange [dict keys $far_buffers] 0 3] {
  set inst [dict get $far_buffers $name]
  lassign [loads_centre $inst] cx cy
  lassign [$inst getLocation] bx by
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$cx - $width / 2}] $cy
  dict set extra_nets [[[$inst findITerm A] getNet] getName] [[$inst findITerm A] getNet]
  dict set extra_nets [[[$inst findITerm Y] getNet] getName] [[$inst findITerm Y] getNet]
  lappend move_lines [format "%s from %.1f, %.1f to %.1f, %.1f um" $name [expr {$bx / double($dbu)}] \
    [expr {$by / double($dbu)}] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
}
if {[llength $move_lines]} { reload_parasitics }
puts "ECO late branches: [dict size $late_pins] register clock pins over 40 ps after the mean, [dict size $far_buffers] buffers far from their loads[expr {[llength $move_lines] ? " ([join $move_lines {; }])" : ""}] ([elapsed] s)"

# The edited clock cells are legalized with every other cell locked, and the incremental route of
# the edits is ended before the repair starts one of its own. With the repair in the same incremental
# window as the edits, its first setup move stopped with GRT-0703 (no segment at a pin's position),
# on a moved buffer whose pins stood where it was put, not yet legalized.
set locked {}
foreach inst [$block getInsts] {
  if {![same_cell $inst]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {80 60}
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental -congestion_iterations 10 -allow_congestion
reload_parasitics
global_route -start_incremental -congestion_iterations 10 -allow_congestion

# LANE CLOCK SWAPS
lane_show ECO "lane clocks after [dict size $plans] detours (estimate), SS/FF" [lane_all_offsets]
proc worse {pair} { return [expr {max(abs([lindex $pair 0]), abs([lindex $pair 1]))}] }
set lane_lines {}
foreach lane [lane_instances] {
  regexp {(\d+)$} $lane -> index
  set before_offset [lane_offset $lane]
  set offset $before_offset
  # A detour's wire is estimated short of its route: on the 1f263dc ECO the seven detours read about
  # 97 / 67 ps (SS / FF) on the estimate and came out 89 to 160 / 64 to 124 ps on the route (122 / 90
  # on average, read from the offsets), and the swaps that the short estimate asked for left five of
  # the seven detoured lanes 39 to 88 ps late at SS. A detoured lane is left to the lane clock stage's
  # padding step on the last route.
  if {[dict exists $plans $lane]} {
    lappend lane_lines [format "%s %+.1f/%+.1f (detour, no swaps)" $lane {*}$offset]
    continue
  }
  # Padding from the end of its chain, then the branch from its last buffer back to the root.
  set padding {}
  set branch {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "^clk_lane${index}_delay(\\d+)\$" $name -> n]} { lappend padding [list $n $name] }
    if {[regexp "^clk_lane${index}_(\\d+)\$" $name -> n]} { lappend branch [list $n $name] }
  }
  set candidates [concat [lmap entry [lsort -integer -decreasing -index 0 $padding] {lindex $entry 1}] \
    [lmap entry [lsort -integer -decreasing -index 0 $branch] {lindex $entry 1}]]
  set kept 0
  foreach name $candidates {
    if {[worse $offset] <= 5.0} break
    set cell [get_cells $name]
    set pair [twin $cell]
    if {$pair eq ""} continue
    # Early lanes want slower buffers (RVT), late ones faster (LVT).
    set want [expr {[lindex $offset 0] + [lindex $offset 1] < 0 ? "R" : "L"}]
    if {[lindex $pair 1] ne $want} continue
    swap $cell
    set trial [lane_offset $lane]
    if {[worse $trial] < [worse $offset] - 0.5} {
      set offset $trial
      incr kept
    } else {
      swap $cell
    }
  }
  dict incr swaps lane_clock $kept
  lappend lane_lines [format "%s %+.1f/%+.1f to %+.1f/%+.1f (%d swaps)" $lane {*}$before_offset {*}$offset $kept]
}
puts "ECO lane clocks, SS/FF offsets in ps: [join $lane_lines {, }] ([elapsed] s)"

# HOLD
# Cells on a failing hold path become RVT where their own worst setup slack, read after the swaps
# before them, is at least 30 ps, more than one swap adds. The launching register counts as a cell of
# the path; lanes and clock cells don't.
proc path_cells {path} {
  set cells [dict create]
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} continue
    if {[get_property $cell ref_name] eq "pim_lane"} continue
    if {[regexp {^(clkbuf|clkload|delaybuf|clk_lane|clk_register|clk_gate)} [get_full_name $cell]]} continue
    dict set cells [get_full_name $cell] $cell
  }
  return [dict values $cells]
}
proc output_slack {cell side} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}
set hold_lines {}
for {set round 0} {$round < 6} {incr round} {
  set candidates [dict create]
  set endpoints 0
  foreach mode {0 1} {
    scan_enable $mode
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
      incr endpoints
      foreach cell [path_cells $path] {
        set pair [twin $cell]
        if {$pair eq "" || [lindex $pair 1] ne "R"} continue
        dict set candidates [get_full_name $cell] $cell
      }
    }
  }
  scan_enable 0
  set done 0
  dict for {name cell} $candidates {
    # Setup room: the cell's worst setup slack at SS in the functional mode.
    if {[output_slack $cell max] < 30.0} continue
    swap $cell
    incr done
  }
  lassign [figures] setup hold
  lappend hold_lines [format "round %d: %d failing hold paths, %d swaps, setup %.1f ps, hold %.1f ps" $round $endpoints $done $setup $hold]
  dict incr swaps hold $done
  if {$done == 0 || $hold >= 0} break
}
puts "ECO hold: [join $hold_lines {; }] ([elapsed] s)"

# SETUP
# Cells on a failing setup path become LVT where their own worst hold slack, in both modes, is at
# least 20 ps.
set setup_lines {}
for {set round 0} {$round < 4} {incr round} {
  set candidates [dict create]
  set endpoints 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
    incr endpoints
    foreach cell [path_cells $path] {
      set pair [twin $cell]
      if {$pair eq "" || [lindex $pair 1] ne "L"} continue
      dict set candidates [get_full_name $cell] $cell
    }
  }
  set done 0
  dict for {name cell} $candidates {
    set hold_room [output_slack $cell min]
    scan_enable 1
    set hold_room [expr {min($hold_room, [output_slack $cell min])}]
    scan_enable 0
    if {$hold_room < 20.0} continue
    swap $cell
    incr done
  }
  lassign [figures] setup hold
  lappend setup_lines [format "round %d: %d failing setup paths, %d swaps, setup %.1f ps, hold %.1f ps" $round $endpoints $done $setup $hold]
  dict incr swaps setup $done
  if {$done == 0 || $setup >= 0} break
}
puts "ECO setup: [join $setup_lines {; }] ([elapsed] s)"

# SWAPS DONE
# The swaps came after the last estimate, and the estimator counts their nets as changed; the repair
# below stops on that (EST-0104, inconsistent parasitics state) unless the estimate is made again.
# The swaps change no wire, so the same extraction file serves.
lassign [figures] setup_swapped hold_swapped
puts [format "ECO after swaps: setup %.1f ps at SS, hold %.1f ps, swaps %s (%d s)" $setup_swapped $hold_swapped $swaps [elapsed]]
reload_parasitics 0

# Cells as they stand before the buffer repair, the clock edits' cells among them, already legal.
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [list [vt_base [[$inst getMaster] getName]] [$inst getLocation]]
}

# REPAIR WITH BUFFERS
# Slew and capacitance first, with scan_en free so that its tree is repaired too, then setup, then hold
# in both modes with the kit's delay cells, which the flow otherwise leaves out with every *xp* cell
# (BUFx2 alone took twice the cells on the ea6b09f database). Nets that repair makes are estimated from
# placement; every other net keeps its extraction. A repeater on a wire over a lane is legalized to
# the nearest row, which can be further than the legalizer's default reach.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
scan_enable free
repair_design
scan_enable 0
# Buffer removal stays off: on the b0a9abc route with the clock edits, setup repair's first move (the
# removal of a buffer on the reset path into drain station 0, whose merged net then had a pin that no
# global-route segment reached) stopped with GRT-0703.
repair_timing -setup -setup_margin 3 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
scan_enable 1
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
scan_enable 0
lassign [figures] setup_repaired hold_repaired
puts [format "ECO after buffer repair (new nets estimated): setup %.1f ps, hold %.1f ps (%d s)" $setup_repaired $hold_repaired [elapsed]]

# Only the cells that the repair added or resized move: every other cell, the clock edits' cells
# among them, is locked, so that the clock that the swaps and the repair were judged on stays as it
# was. Until 1f263dc only the cells of the stage's start were locked here.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_repair $name]} continue
  if {[dict get $before_repair $name] ne [list [vt_base [[$inst getMaster] getName]] [$inst getLocation]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {80 60}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# NETS TO ROUTE AGAIN
# A net is routed again when one of its cells is new, resized or moved, and so are the nets of every
# cell that abuts such a cell in its row: a new cell beside an old one can take the old cell's pin
# access, and on the ea6b09f database the router then stopped with DRT-1231 on an untouched flop.
set touched $extra_nets
set changed {}
set added 0
foreach inst [$block getInsts] {
  if {[same_cell $inst]} continue
  if {![dict exists $before [$inst getName]]} { incr added }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
# The nets whose own pins changed or moved; the neighbours' nets added below are routed again too,
# but keep their extraction in the estimate after legalization.
set changed_nets [dict keys $touched]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {round(0.1 * $dbu)}]
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} continue
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x0 x1 other
    if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach || $other eq $inst} continue
    incr neighbours
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: $added cells added, [llength $changed] new, resized or moved, $neighbours beside them, [dict size $touched] nets to route again ([elapsed] s)"

# ESTIMATE AFTER LEGALIZATION
# The repair's own figures come before its cells are legalized. Here the nets whose pins changed or
# moved are estimated from the legal placement and every other net keeps its extraction, so that a
# cell moved far from its wire shows before the route (on the 88a223f route the repair's estimate
# read setup +4.0 ps and the routed result -402.3 ps). The figure is reported; it stops nothing.
# With the neighbours' nets estimated too, clock leaf nets among them, the figure on 1f263dc read
# setup -121.7 ps, the merge FIFO's output registers clocked 77 ps before their launch register.
read_with_estimates $changed_nets legal
lassign [figures] setup_legal hold_legal
puts [format "ECO after legalization (changed nets estimated): setup %.1f ps at SS (TNS %.1f ps), hold %.1f ps (%d s)" \
  $setup_legal [tns_ps slow max] $hold_legal [elapsed]]
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 -path_group clk
# The incremental route gets few congestion passes: what it leaves is local to the new cells, and
# the detailed router resolves it.
global_route -end_incremental -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $report_dir/5_3_eco_congestion.rpt
global_connect
puts "ECO: incremental global route done ([elapsed] s)"

# Every other net's wires go too, and its guides stay, so that the detailed router routes the whole
# die along the same guides as the detailed-route stage did. Routing only the touched nets on the
# b0a9abc route ended the router's second pass at 1,162 violations, but in its third pass the router
# stopped with DRT-1231 on the scan input of an untouched register (u_wr_skid.wr_data[168]): the
# router gives access points only to the pins of the nets that it routes, and ripping up an untouched
# net beside a violation then finds none; each such stop costs a detailed route from the start.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: wires of $destroyed nets taken off, guides kept ([elapsed] s)"

# DETAILED ROUTE
# The router can stop with DRT-1231 on a pin that lost its access. The nets of that cell and of the
# cells around it are then routed again, up to three times.
proc reroute_around {pin_name} {
  set block [ord::get_db_block]
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst [string map {\\ {}} $inst_name]]
  if {$inst eq "NULL"} { set inst [$block findInst $inst_name] }
  if {$inst eq "NULL"} {
    puts "FAIL ECO: no instance $inst_name for the pin the router could not reach"
    exit 1
  }
  set box [$inst getBBox]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set nets [dict create]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin} continue
    if {[$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  global_route -start_incremental -congestion_iterations 10 -allow_congestion
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_iterations 10 -allow_congestion
  puts "ECO: [dict size $nets] nets around $inst_name routed again"
}
set attempt 0
set route_file $report_dir/5_3_eco_route.log
while {1} {
  set failed [catch {tee -file $route_file [list detailed_route -droute_end_iter 24 \
    -output_drc $report_dir/5_3_eco_drc.rpt -drc_report_iter_step 10 -verbose 1]} message]
  set handle [open $route_file r]
  set route_log [read $handle]
  close $handle
  if {!$failed} break
  incr attempt
  if {$attempt > 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    puts "FAIL ECO: detailed route stopped: $message"
    exit 1
  }
  reroute_around $pin_name
}
set counts [regexp -all -inline -line {Number of violations = (\d+)} $route_log]
if {![llength $counts]} {
  puts "FAIL ECO: no violation count in the router's log"
  exit 1
}
set violations [lindex $counts end]
set routed [design_is_routed]
check_placement -verbose
write_db $build/5_3_eco.odb
puts "ECO: detailed route done, $violations violations ([elapsed] s)"
if {!$routed} {
  puts "FAIL ECO: not every net is routed"
  exit 1
}

# RESULT ON THE NEW ROUTE'S EXTRACTION
extract_apart $build/5_3_eco.odb $build/5_3_eco_after.spef after
read_spef -corner slow $build/5_3_eco_after.spef
read_spef -corner fast $build/5_3_eco_after.spef
read_constraints_after_tree none
lassign [figures] setup_after hold_after
puts [format "ECO after: setup %.1f ps at SS, hold %.1f ps, swaps %s, %d cells added (%d s)" \
  $setup_after $hold_after $swaps $added [elapsed]]
report_stage 5_3_eco [dict create setup_before $setup_before hold_before $hold_before \
  setup_legal $setup_legal hold_legal $hold_legal lane_detours [dict size $plans] \
  lane_clock_swaps [dict get $swaps lane_clock] hold_swaps [dict get $swaps hold] setup_swaps [dict get $swaps setup] \
  clock_edits [llength $edits] added_cells $added rerouted_nets [dict size $touched] router_violations $violations]
if {$violations > 0} {
  puts "OPEN ECO: $violations router violations left for sign-off's drc"
}
