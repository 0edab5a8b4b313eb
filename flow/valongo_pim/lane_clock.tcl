source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] route_lib.tcl]
source [file join [file dirname [info script]] trim_lib.tcl]

# LANE CLOCK BRANCHES
# Check-final wants each lane's clk pin plus the lane's insertion within 20 ps of the top's register
# mean at SS and at FF. The register tree's delay is part wire, which is the same at both corners, and
# the lane branches were padded with cells, which scale 1.8 (LVT) to 2.6 (RVT) times from FF to SS, so
# the padded lanes came out early at FF (-53.5 ps on lane 2 at 1140d91), and flat timing's register
# mean with them. Here every branch cell becomes LVT, each lane more than 20 ps early gets a detour of
# two BUFx16f, one beside the branch's last buffer and one 110 um along the strip, and padding stages
# come out as the estimate of 110 / 88 ps a detour chooses; after the route, padding stages are taken
# out or added on the route's own extraction and the changed nets are routed again. A trial of both
# steps on the 1140d91 build brought every lane within 14 ps at both corners, with setup and hold as
# before (runs/valongo_pim/clock.rst, Detour trial).
set label "Lane clock"
read_top_corners $build/5_3_slew_fix2.odb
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
extract_apart $build/5_3_slew_fix2.odb $build/5_3_lane_clock_before.spef 5_3_lane_clock_before $label
read_spef -corner slow $build/5_3_lane_clock_before.spef
read_spef -corner fast $build/5_3_lane_clock_before.spef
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
global_route -end_incremental -congestion_iterations 10 -allow_congestion -congestion_report_file $report_dir/5_3_lane_clock_congestion.rpt
global_connect
puts "$label: [dict size $touched] nets to route again ([elapsed] s)"
set markers_first [detailed_route_retry 5_3_lane_clock $label]
lassign [clean_markers 5_3_lane_clock $label] markers history
puts "$label: $markers_first markers after the route, [llength $markers] after clean-up ([elapsed] s)"
write_db $build/5_3_lane_clock_route.odb
extract_apart $build/5_3_lane_clock_route.odb $build/5_3_lane_clock_route.spef 5_3_lane_clock_route $label
read_spef -corner slow $build/5_3_lane_clock_route.spef
read_spef -corner fast $build/5_3_lane_clock_route.spef
read_constraints_after_tree none
show "after the detour" [all_offsets]
lassign [figures] setup1 hold1
puts [format "$label: setup %.1f ps, hold %.1f ps after (%d s)" $setup1 $hold1 [elapsed]]

# PADDING STEP ON THE ROUTE'S OWN EXTRACTION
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
global_route -end_incremental -congestion_iterations 10 -allow_congestion -congestion_report_file $report_dir/5_3_lane_clock_padding_congestion.rpt
global_connect
puts "$label: [dict size $touched] nets to route again ([elapsed] s)"
set markers_padding [detailed_route_retry 5_3_lane_clock_padding $label]
lassign [clean_markers 5_3_lane_clock_padding $label] markers history
set violations [llength $markers]
puts "$label: $markers_padding markers after the padding route, [llength $markers] after clean-up ([elapsed] s)"
set routed [design_is_routed]
check_placement -verbose
write_db $build/5_3_lane_clock_padding.odb
if {!$routed} {
  puts "FAIL $label: not every net is routed"
  exit 1
}
extract_apart $build/5_3_lane_clock_padding.odb $build/5_3_lane_clock_after.spef 5_3_lane_clock_after $label
read_spef -corner slow $build/5_3_lane_clock_after.spef
read_spef -corner fast $build/5_3_lane_clock_after.spef
read_constraints_after_tree none
set after [all_offsets]
show "after the padding step" $after

# SETUP AND HOLD TRIM ON THE FINAL ROUTE
# Every earlier stage routes again after its last swaps, and on the 56b6927 release run the slew
# split's route took setup from +6.0 ps after the threshold-voltage trim back to -10.9 ps (rst_n into
# drain station 1), with -1.9 ps of hold left at FF after the slew fix. The lane clock stage's route is
# the last, so the trim's setup and hold steps run again on its extraction.
lassign [figures] setup_routed hold_routed
puts "$label, setup trim: [join [setup_trim 3.0 10.0] {; }] ([elapsed] s)"
puts "$label, hold trim: [join [hold_trim 3.0 30.0] {; }] ([elapsed] s)"
lassign [figures] setup_after hold_after
set slew_after [slew_over $label]
write_db $build/5_3_lane_clock.odb
set worst 0.0
dict for {lane pair} $after { set worst [expr {max($worst, abs([lindex $pair 0]), abs([lindex $pair 1]))}] }
puts [format "$label after: setup %.1f ps, hold %.1f ps, %d pins over the slew limit, worst lane offset %.1f ps (%d s)" \
  $setup_after $hold_after [dict size $slew_after] $worst [elapsed]]
report_stage 5_3_lane_clock [dict create setup_before $setup0 hold_before $hold0 setup_routed $setup_routed \
  hold_routed $hold_routed worst_lane_offset $worst router_violations $violations slew_pins_after [dict size $slew_after]]
if {$worst > 20.0 || $violations > 0 || [dict size $slew_after] || $setup_after < 0 || $hold_after < 0} {
  puts [format "OPEN $label: worst lane offset %.1f ps, %d router violations, %d slew pins, setup %.1f ps, hold %.1f ps" \
    $worst $violations [dict size $slew_after] $setup_after $hold_after]
}
