set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow valongo_pim]]
source $flow_dir/session.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/route_lib.tcl
source $flow_dir/trim_lib.tcl
# LANE CLOCK DETOUR TRIAL, SECOND STEP (runs/valongo_pim/clock.rst, Detour trial)
# Run after lane_clock_trial.tcl with the same BUILD_DIR, on its trial_route.odb and trial_after.spef.
set label "Lane clock trial step 2"
read_top_corners $build/trial_route.odb
set_thread_count 12
set_top_rc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build/reports
set_routing_layers -signal M2-M7 -clock M4-M7
set start [clock seconds]
proc elapsed {} { return [expr {[clock seconds] - $::start}] }
read_spef -corner slow $build/trial_after.spef
read_spef -corner fast $build/trial_after.spef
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
set before [all_offsets]
show "before" $before
# Per lane: stages to take out (>0) or add (<0), from the offsets and 19 / 10.6 ps a stage
set changes [dict create]
dict for {lane pair} $before {
  lassign $pair oss off
  set best 0
  set best_worst [expr {max(abs($oss), abs($off))}]
  for {set n -2} {$n <= 4} {incr n} {
    set worst [expr {max(abs($oss - 19.0 * $n), abs($off - 10.6 * $n))}]
    if {$worst < $best_worst - 0.5} { set best $n; set best_worst $worst }
  }
  if {$best != 0} { dict set changes $lane $best }
  puts [format "$label %s: %+d stages, predicted worst %.1f ps" $lane [expr {-$best}] $best_worst]
}
global_route -start_incremental -congestion_iterations 10 -allow_congestion
set touched [dict create]
set new_names {}
set buf [$db findMaster BUFx2_ASAP7_75t_L]
dict for {lane n} $changes {
  regexp {(\d+)$} $lane -> index
  set padding {}
  set last ""
  foreach inst [$block getInsts] {
    if {[regexp "^clk_lane${index}_delay(\\d+)\$" [$inst getName] -> m]} { lappend padding [list $m $inst] }
    if {[regexp "^clk_lane${index}_(\\d+)\$" [$inst getName] -> m] && ($last eq "" || $m > [lindex $last 0])} { set last [list $m $inst] }
  }
  set last [lindex $last 1]
  set padding [lmap entry [lsort -integer -index 0 $padding] {lindex $entry 1}]
  if {$n > 0} {
    if {$n > [llength $padding]} { puts "FAIL $label: $lane has [llength $padding] stages, $n to take out"; exit 1 }
    foreach inst [lrange $padding end-[expr {$n - 1}] end] {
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
  } else {
    for {set j 0} {$j < -$n} {incr j} {
      set feed [[$last findITerm A] getNet]
      set inst [odb::dbInst_create $block $buf clk_lane${index}_delay_add$j]
      set net [odb::dbNet_create $block clk_lane${index}_delay_add${j}_net]
      $net setSigType CLOCK
      set b [$last getBBox]
      $inst setLocation [$b xMin] [$b yMin]
      $inst setPlacementStatus PLACED
      [$last findITerm A] disconnect
      [$inst findITerm A] connect $feed
      [$inst findITerm Y] connect $net
      [$last findITerm A] connect $net
      lappend new_names [$inst getName]
      dict set touched [$feed getName] $feed
      dict set touched [$net getName] $net
    }
  }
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
  dict for {net_name net} [nets_of_cells_near [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] 0.1] { dict set touched $net_name $net }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_iterations 10 -allow_congestion -congestion_report_file $report_dir/trial2_congestion.rpt
global_connect
puts "$label: [dict size $touched] nets to route again ([elapsed] s)"
set first [detailed_route_retry trial2 $label]
lassign [clean_markers trial2 $label] markers history
puts "$label: $first markers after the route, [llength $markers] after clean-up ([elapsed] s)"
write_db $build/trial2_route.odb
extract_apart $build/trial2_route.odb $build/trial2_after.spef trial2_after $label
read_spef -corner slow $build/trial2_after.spef
read_spef -corner fast $build/trial2_after.spef
read_constraints_after_tree none
show "after" [all_offsets]
lassign [figures] setup1 hold1
puts [format "$label: setup %.1f ps, hold %.1f ps after (%d s)" $setup1 $hold1 [elapsed]]
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 -format end
