source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] route_lib.tcl]
source [file join [file dirname [info script]] trim_lib.tcl]

# SLEW ROUND: A SECOND ROUND OF THE SLEW FIX ON ITS OWN ROUTE
# The slew fix stage's route (50 nets beside the keep-out's south edge routed again, 5 repeaters, 3
# larger scan flops) left 2 pins over the slew limit at SS on its own extraction, 5.5 and 3.1 ps over:
# a channel interface scan output (an LVT SDFHx1 driving the next register's SI) and a column 0
# crossing input whose slew is its wire's (runs/valongo_pim/eco.rst). This stage runs the fix's
# steps again on that route: LVT twins for drivers with hold room, the next SDFH size for a scan flop,
# a repeater at the middle of a net's own guide path; only the nets of new and moved cells and of
# their neighbours are routed again. The band that the fix closed along the keep-out's south edge
# (M5 to M7, half a gcell deep) stays closed for this route, so that no new wire comes within
# spacing of the keep-out there, and is taken off before the database is written. Then the hold
# trim, the cells made LVT here excepted.
read_top_corners $build/5_3_slew_fix.odb
set_thread_count 12
set_top_rc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build/reports
file mkdir $report_dir
set_routing_layers -signal M2-M7 -clock M4-M7
set start [clock seconds]
proc elapsed {} { return [expr {[clock seconds] - $::start}] }
set label "Slew round"

extract_apart $build/5_3_slew_fix.odb $build/5_3_slew_fix2_before.spef 5_3_slew_fix2_before $label
read_spef -corner slow $build/5_3_slew_fix2_before.spef
read_spef -corner fast $build/5_3_slew_fix2_before.spef
read_constraints_after_tree none
lassign [figures] setup_before hold_before
set slew_before [slew_over $label]
puts [format "$label before: setup %.1f ps at SS, hold %.1f ps (worst of SS and FF, both modes), %d pins over the slew limit at SS or FF (%d s)" \
  $setup_before $hold_before [dict size $slew_before] [elapsed]]

# Cells made LVT here, which the hold trim at the end leaves as they are.
set made_lvt [dict create]
proc make_lvt {cells min_room label} {
  global made_lvt
  set candidates [dict create]
  dict for {name cell} $cells {
    if {[kept_vt $name] || [lvt_twin $cell] eq ""} continue
    dict set candidates $name $cell
  }
  set room [hold_rooms $candidates]
  set done 0
  dict for {name cell} $candidates {
    if {[dict get $room $name] < $min_room} continue
    replace_cell $cell [lvt_twin $cell]
    dict set made_lvt $name 1
    incr done
  }
  return [list [dict size $candidates] $done]
}

# 1. SLEW BY THRESHOLD VOLTAGE
lassign [make_lvt [drivers_of [dict keys $slew_before] $label] 10.0 $label] candidates swaps_slew
set slew_swapped [slew_over $label]
puts "$label, slew: $candidates RVT drivers, $swaps_slew made LVT, [dict size $slew_swapped] pins over after ([elapsed] s)"

# 3. SIZES
set resized [dict create]
set size_lines {}
set slew_now [slew_over $label]
dict for {name cell} [drivers_of [dict keys $slew_now] $label] {
  if {![regexp {^SDFHx([1-3])_ASAP7_75t_([LR])$} [get_property $cell ref_name] -> size vt]} continue
  set old [get_property $cell ref_name]
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  set net_pins [lmap pin [get_pins -of_objects $net] {get_full_name $pin}]
  set fixed 0
  for {set next [expr {$size + 1}]} {$next <= 4} {incr next} {
    replace_cell $cell [lindex [get_lib_cells */SDFHx${next}_ASAP7_75t_$vt] 0]
    set over [slew_over $label]
    set left [llength [lmap pin $net_pins { expr {[dict exists $over $pin] ? $pin : [continue]} }]]
    if {$left == 0} { set fixed 1; break }
  }
  if {$fixed} {
    dict set resized [plain $name] $old
    lappend size_lines "$name $old to [get_property $cell ref_name]"
  } else {
    replace_cell $cell [lindex [get_lib_cells */$old] 0]
    lappend size_lines "$name $old kept (no size mends it)"
  }
}
puts "$label, sizes: [expr {[llength $size_lines] ? [join $size_lines {; }] : "none"}] ([elapsed] s)"

# 4. SPLITS
set slew_left [slew_over $label]
set over [dict create]
foreach name [dict keys $slew_left] {
  set net [sta_net $name]
  if {$net eq ""} {
    puts "FAIL $label: slew report pin $name not found"
    exit 1
  }
  dict lappend over [get_full_name $net] [plain $name]
}
# The gcell size: guides are whole gcells, and the narrow side of the thinnest is one.
set step 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach side [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]] {
      if {$step == 0 || $side < $step} { set step $side }
    }
  }
  if {$step > 0 && [incr guide_nets] > 2000} break
}
if {$step <= 0} {
  puts "FAIL $label: the database holds no global-route guides"
  exit 1
}
set plans {}
set skipped [dict create]
dict for {name pins} $over {
  set net [db_net $name]
  if {$net eq "NULL"} {
    puts "FAIL $label: net $name of a pin over the slew limit is not in the database"
    exit 1
  }
  set plan [split_plan $net $pins $step [expr {40 * $dbu}]]
  if {[lindex $plan 0] eq "skip"} {
    dict lappend skipped [lindex $plan 1] $name
  } else {
    lappend plans [list $net {*}[lrange $plan 1 end]]
  }
}
dict for {kind names} $skipped {
  puts "$label: [llength $names] nets not split ($kind): [join [lrange $names 0 9] {, }]"
}

# THE SOUTH EDGE'S BAND
# The keep-out is the block's largest obstruction on M7.
set keepout ""
set largest 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} continue
  set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  if {$area > $largest} {
    set largest $area
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  puts "FAIL $label: no keep-out obstruction on M7"
  exit 1
}
lassign $keepout kx0 ky0 kx1 ky1
set depth [expr {$step / 2}]
set bands [dict create south [list $kx0 [expr {$ky0 - $depth}] $kx1 $ky0]]
proc overlaps {box area} {
  lassign $area x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}
proc in_bands {box} {
  foreach area [dict values $::bands] { if {[overlaps $box $area]} { return 1 } }
  return 0
}
set band_layers {M5 M6 M7}
set marker_nets [dict create]
if {![llength $plans] && ![dict size $resized]} {
  puts "$label: nothing to split or resize"
}
set temporary {}
dict for {edge box} $bands {
  foreach name $band_layers {
    lappend temporary [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}$box]
  }
}

# EDITS
# The router's incremental mode starts before the first edit, so that the edits mark their nets.
global_route -start_incremental -congestion_iterations 10 -allow_congestion
set touched [dict create]
set placed_names {}
set new_insts {}
set log {}
set count 0
foreach plan $plans {
  lassign $plan net chosen moved master_name length
  incr count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    puts "FAIL $label: no master $master_name"
    exit 1
  }
  set inst [odb::dbInst_create $block $master slew_fix2_$count]
  set out [odb::dbNet_create $block slew_fix2_net_$count]
  lassign [split $chosen ,] i j
  set x [expr {$i * $step + $step / 2}]
  set y [expr {$j * $step + $step / 2}]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $out
  }
  lappend new_insts [list $inst $x $y]
  lappend placed_names [$inst getName]
  dict set touched [$net getName] $net
  dict set touched [$out getName] $out
  lappend log [format "%s: %s at (%.1f, %.1f) um, %.0f um to the farthest pin, %d sinks moved" \
    [$net getName] $master_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $length [llength $moved]]
}
puts "$label: [llength $plans] nets split ([elapsed] s)"
foreach line $log { puts "  $line" }
foreach name [dict keys $resized] {
  set inst [db_inst $name]
  if {$inst eq "NULL"} {
    puts "FAIL $label: resized cell $name is not in the database"
    exit 1
  }
  lappend placed_names [$inst getName]
}
# The marker nets are taken off and put back at every pin, which marks them for the global router.
dict for {name net} $marker_nets {
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  dict set touched $name $net
}

# New and resized cells are legalized with every other cell locked.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $placed_names [$inst getName]] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set largest_move 0.0
if {[llength $placed_names]} {
  set before_boxes [dict create]
  foreach name $placed_names {
    set box [[db_inst $name] getBBox]
    dict set before_boxes $name [list [$box xMin] [$box yMin]]
  }
  detailed_placement -max_displacement {80 60}
  foreach name $placed_names {
    set box [[db_inst $name] getBBox]
    lassign [dict get $before_boxes $name] x y
    set largest_move [expr {max($largest_move, (abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu))}]
  }
}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts [format "$label: %d cells legalized, largest move %.1f um" [llength $placed_names] $largest_move]

# Nets of new and resized cells and of the cells beside them in their rows are routed again: a new or
# wider cell can take an old cell's pin access (DRT-1231 on the ea6b09f database, runs/valongo_pim/eco.rst).
foreach name $placed_names {
  set box [[db_inst $name] getBBox]
  dict for {net_name net} [nets_of_cells_near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0.1] {
    dict set touched $net_name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $report_dir/5_3_slew_fix2_congestion.rpt
global_connect
puts "$label: [dict size $touched] nets to route again ([elapsed] s)"

# WIDER M6 AND M7 GUIDES, as in the split stage: a one-gcell M7 run beside a supply strap leaves the
# signal no track at the strap's M7-M8 via arrays. A widened guide that would reach into a band stays
# as it is, and so do the guides of the nets routed again beside the keep-out.
set widened 0
set die [$block getDieArea]
set reach [expr {2 * $step}]
dict for {name net} $touched {
  if {[dict exists $marker_nets $name]} continue
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getName] ni {M6 M7}} continue
    set box [$guide getBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[$layer getDirection] eq "VERTICAL"} {
      set x0 [expr {max([$die xMin], $x0 - $reach)}]
      set x1 [expr {min([$die xMax], $x1 + $reach)}]
    } else {
      set y0 [expr {max([$die yMin], $y0 - $reach)}]
      set y1 [expr {min([$die yMax], $y1 + $reach)}]
    }
    set wider [odb::Rect]
    $wider init $x0 $y0 $x1 $y1
    if {[in_bands $wider]} continue
    set via_layer [$guide getViaLayer]
    set congested [$guide isCongested]
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $layer $via_layer $wider $congested
    incr widened
  }
}
puts "$label: $widened M6 and M7 guides widened ([elapsed] s)"

# DETAILED ROUTE of the nets without wires, then the nets of any markers left.
set violations_first [detailed_route_retry 5_3_slew_fix2 $label]
lassign [clean_markers 5_3_slew_fix2 $label] markers history
set violations [llength $markers]
foreach obstruction $temporary { odb::dbObstruction_destroy $obstruction }
set routed [design_is_routed]
check_placement -verbose
write_db $build/5_3_slew_fix2_route.odb
puts "$label: detailed route done, $violations_first markers after the route, $violations after clean-up ([join $history {; }]) ([elapsed] s)"
if {!$routed} {
  puts "FAIL $label: not every net is routed"
  exit 1
}

# ON THE NEW ROUTE'S EXTRACTION
extract_apart $build/5_3_slew_fix2_route.odb $build/5_3_slew_fix2_after.spef 5_3_slew_fix2_after $label
read_spef -corner slow $build/5_3_slew_fix2_after.spef
read_spef -corner fast $build/5_3_slew_fix2_after.spef
read_constraints_after_tree none
set slew_routed [slew_over $label]
lassign [make_lvt [drivers_of [dict keys $slew_routed] $label] 10.0 $label] candidates swaps_after
set slew_after [slew_over $label]
lassign [figures] setup_routed hold_routed
puts [format "$label after the route: setup %.1f ps, hold %.1f ps, %d pins over, %d drivers made LVT, %d pins over after (%d s)" \
  $setup_routed $hold_routed [dict size $slew_routed] $swaps_after [dict size $slew_after] [elapsed]]

# HOLD: cells on hold paths under the margin become RVT twins where their own worst setup slack is at
# least 30 ps; cells made LVT here stay LVT.
set hold_margin 3.0
set swaps_hold 0
set hold_lines {}
for {set round 0} {$round < 4} {incr round} {
  set candidates [dict create]
  set endpoints 0
  foreach mode {0 1} {
    scan_enable $mode
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 5000 -endpoint_path_count 1] {
      incr endpoints
      foreach cell [path_cells $path] {
        set name [get_full_name $cell]
        if {[dict exists $made_lvt $name] || [rvt_twin $cell] eq ""} continue
        dict set candidates $name $cell
      }
    }
  }
  scan_enable 0
  set done 0
  dict for {name cell} $candidates {
    if {[pin_room $cell max 0] < 30.0} continue
    replace_cell $cell [rvt_twin $cell]
    incr done
  }
  incr swaps_hold $done
  lassign [figures] setup hold
  lappend hold_lines [format "round %d: %d paths under %.0f ps, %d cells made RVT, setup %.1f ps, hold %.1f ps" \
    $round $endpoints $hold_margin $done $setup $hold]
  if {$done == 0 || $hold >= $hold_margin} break
}
puts "$label, hold: [join $hold_lines {; }] ([elapsed] s)"

write_db $build/5_3_slew_fix2.odb
lassign [figures] setup_after hold_after
set slew_final [slew_over $label]
puts [format "$label after: setup %.1f ps at SS, hold %.1f ps, %d pins over the slew limit at SS or FF%s (%d s)" \
  $setup_after $hold_after [dict size $slew_final] \
  [expr {[dict size $slew_final] ? ": [join [lrange [dict keys $slew_final] 0 9] {, }]" : ""}] [elapsed]]
report_stage 5_3_slew_fix2 [dict create setup_before $setup_before hold_before $hold_before \
  slew_pins_before [dict size $slew_before] slew_pins_after [dict size $slew_final] lvt_swaps_slew $swaps_slew \
  resized [dict size $resized] nets_split [llength $plans] largest_move_um $largest_move \
  rerouted_nets [dict size $touched] router_violations $violations lvt_swaps_routed $swaps_after rvt_swaps_hold $swaps_hold]
if {$violations > 0} {
  puts "OPEN $label: $violations router violations left for sign-off's routing check"
}
if {[dict size $slew_final] > 0 || $setup_after < 0 || $hold_after < 0} {
  puts [format "OPEN $label: %d pins over the slew limit, setup %.1f ps, hold %.1f ps" [dict size $slew_final] $setup_after $hold_after]
}
