set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow valongo_pim]]
source $flow_dir/session.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/route_lib.tcl
source $flow_dir/trim_lib.tcl
# LANE CLOCK DETOUR TRIAL (runs/valongo_pim/clock.rst, Detour trial)
# Run on the 1140d91 build with BUILD_DIR set to a scratch folder, which receives the SPEFs, the
# router's reports and trial_route.odb; the flow's own databases are only read.
set label "Lane clock trial"
read_top_corners $project/build/valongo_pim/5_3_slew_fix2.odb
set_thread_count 12
set_top_rc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build/reports
file mkdir $report_dir $build/logs
set_routing_layers -signal M2-M7 -clock M4-M7
set start [clock seconds]
proc elapsed {} { return [expr {[clock seconds] - $::start}] }
extract_apart $project/build/valongo_pim/5_3_slew_fix2.odb $build/trial_before.spef trial_before $label
read_spef -corner slow $build/trial_before.spef
read_spef -corner fast $build/trial_before.spef
read_constraints_after_tree none

set insertion [lane_insertion]
proc refresh_mean {} {
  global register_mean
  sta::worst_slack_scene [sta::find_scene slow] max
  set register_mean [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
}
proc lane_offset {lane} {
  global insertion register_mean
  sta::worst_slack_scene [sta::find_scene slow] max
  set offsets {}
  foreach corner {slow fast} {
    lappend offsets [expr {[clock_pin_arrival [get_pins $lane/clk] $corner] + [dict get $insertion $corner] - [dict get $register_mean $corner]}]
  }
  return $offsets
}
proc all_offsets {} {
  refresh_mean
  set out [dict create]
  foreach lane [lane_instances] { dict set out $lane [lane_offset $lane] }
  return $out
}
proc show {title offsets} {
  set parts {}
  dict for {lane pair} $offsets { lappend parts [format "%s %+.1f/%+.1f" $lane {*}$pair] }
  puts "$::label $title: [join $parts {, }]"
}
lassign [figures] setup0 hold0
show "as routed (SS/FF)" [all_offsets]
puts [format "$label: setup %.1f ps, hold %.1f ps as routed" $setup0 $hold0]

# Branch cells to LVT
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clk_lane* $name]} continue
  set cell [get_cells $name]
  if {[lvt_twin $cell] ne ""} { replace_cell $cell [lvt_twin $cell] }
}
set lvt [all_offsets]
show "all LVT" $lvt

# Plans
set seg_ss 110.0
set seg_ff 88.0
set plans [dict create]
dict for {lane pair} $lvt {
  lassign $pair oss off
  if {min($oss, $off) >= -20.0} continue
  regexp {(\d+)$} $lane -> index
  set padding {}
  foreach inst [$block getInsts] {
    if {[regexp "^clk_lane${index}_delay(\\d+)\$" [$inst getName] -> n]} { lappend padding [list $n $inst] }
  }
  set padding [lmap entry [lsort -integer -index 0 $padding] {lindex $entry 1}]
  set best ""
  for {set k 0} {$k <= [llength $padding]} {incr k} {
    set worst [expr {max(abs($oss + $seg_ss - 19.0 * $k), abs($off + $seg_ff - 10.6 * $k))}]
    if {$best eq "" || $worst < [lindex $best 1]} { set best [list $k $worst] }
  }
  dict set plans $lane [list $index [lindex $best 0] $padding]
  puts [format "$label plan %s: remove %d of %d padding stages, predicted worst %.1f ps" $lane [lindex $best 0] [llength $padding] [lindex $best 1]]
}

global_route -start_incremental -congestion_iterations 10 -allow_congestion
set touched [dict create]
set new_names {}
set buf [$db findMaster BUFx16f_ASAP7_75t_L]
dict for {lane plan} $plans {
  lassign $plan index k padding
  # the last branch buffer, which drives the lane's clk pin
  set last ""
  foreach inst [$block getInsts] {
    if {[regexp "^clk_lane${index}_(\\d+)\$" [$inst getName] -> n] && ($last eq "" || $n > [lindex $last 0])} { set last [list $n $inst] }
  }
  set last [lindex $last 1]
  # take out the last k padding stages
  foreach inst [lrange $padding end-[expr {$k - 1}] end] {
    if {$k == 0} break
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $in_net
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    dict set touched [$in_net getName] $in_net
  }
  # detour before the last branch buffer
  set feed [[$last findITerm A] getNet]
  set box [$last getBBox]
  set x [[$last getBBox] xMin]
  set y [[$last getBBox] yMin]
  set far_x [expr {$x + 110 * $dbu}]
  if {$far_x > 330 * $dbu} { set far_x [expr {$x - 110 * $dbu}] }
  set out_inst [odb::dbInst_create $block $buf clk_lane${index}_detour_out]
  set back_inst [odb::dbInst_create $block $buf clk_lane${index}_detour_back]
  set out_net [odb::dbNet_create $block clk_lane${index}_detour_out_net]
  set back_net [odb::dbNet_create $block clk_lane${index}_detour_back_net]
  $out_net setSigType CLOCK
  $back_net setSigType CLOCK
  $out_inst setLocation $x $y
  $back_inst setLocation $far_x $y
  foreach inst [list $out_inst $back_inst] { $inst setPlacementStatus PLACED; lappend new_names [$inst getName] }
  [$last findITerm A] disconnect
  [$out_inst findITerm A] connect $feed
  [$out_inst findITerm Y] connect $out_net
  [$back_inst findITerm A] connect $out_net
  [$back_inst findITerm Y] connect $back_net
  [$last findITerm A] connect $back_net
  foreach net [list $feed $out_net $back_net] { dict set touched [$net getName] $net }
  puts [format "$label %s: detour out at (%.1f, %.1f), back at (%.1f, %.1f) um" $lane [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$far_x / 1000.0}] [expr {$y / 1000.0}]]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $new_names [$inst getName]] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {80 60}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach name $new_names {
  set b [[$block findInst $name] getBBox]
  puts [format "$label %s placed at (%.2f, %.2f)" $name [expr {[$b xMin] / 1000.0}] [expr {[$b yMin] / 1000.0}]]
  dict for {net_name net} [nets_of_cells_near [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] 0.1] { dict set touched $net_name $net }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_iterations 10 -allow_congestion -congestion_report_file $report_dir/trial_congestion.rpt
global_connect
puts "$label: [dict size $touched] nets to route again ([elapsed] s)"
set first [detailed_route_retry trial $label]
lassign [clean_markers trial $label] markers history
puts "$label: $first markers after the route, [llength $markers] after clean-up ([elapsed] s)"
write_db $build/trial_route.odb
extract_apart $build/trial_route.odb $build/trial_after.spef trial_after $label
read_spef -corner slow $build/trial_after.spef
read_spef -corner fast $build/trial_after.spef
read_constraints_after_tree none
show "after the detour" [all_offsets]
lassign [figures] setup1 hold1
puts [format "$label: setup %.1f ps, hold %.1f ps after (%d s)" $setup1 $hold1 [elapsed]]
report_check_types -max_slew -violators -scene slow
foreach lane [lane_instances] { catch { puts "$label $lane clk slew [get_property [get_pins $lane/clk] slew_max]" } }
