source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] route_lib.tcl]
source [file join [file dirname [info script]] trim_lib.tcl]
source [file join [file dirname [info script]] lane_lib.tcl]
source [file join [file dirname [info script]] path_lib.tcl]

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
# The detours' route also carries the direct repeater chains of path_lib.tcl: a path under 50 ps of
# setup at SS whose run of repeaters is 100 um or more longer than the shortest way round the keep-out
# gets its own chain along that way, as long as its sink keeps 150 ps of hold, and so does a pin over
# the slew limit far from its driver. The stage starts from the slew fix's database.
set label "Lane clock"
read_top_corners $build/5_3_slew_fix.odb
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
extract_apart $build/5_3_slew_fix.odb $build/5_3_lane_clock_before.spef 5_3_lane_clock_before $label
read_spef -corner slow $build/5_3_lane_clock_before.spef
read_spef -corner fast $build/5_3_lane_clock_before.spef
read_constraints_after_tree none

set insertion [lane_insertion]
lassign [figures] setup0 hold0
lane_show $label "as routed (SS/FF)" [lane_all_offsets]
puts [format "$label: setup %.1f ps, hold %.1f ps as routed" $setup0 $hold0]

# Branch cells to LVT, then a detour for each lane still early (procedures in lane_lib.tcl)
lane_branch_lvt
set lvt [lane_all_offsets]
lane_show $label "all LVT" $lvt
set plans [lane_detour_plans $lvt $label]
# Paths under 50 ps at SS whose repeaters run 100 um or more off the shortest way get a chain of their
# own (path_lib.tcl), in the same route as the detours. Sinks under 150 ps of hold keep their way.
set chain_plans [chain_plans 50.0 150.0 100.0 $label]
# Pins still over the slew limit 30 um or more from their driver get a chain too, where they keep 30 ps
# of hold: on the fb5f97f run the slew fix left four, 39 to 180 um from their drivers, 0.3 to 22.1 ps over.
set chain_plans [concat $chain_plans [chain_slew_plans $chain_plans 30.0 30.0 $label]]
set band [keepout_band_close $label]
global_route -start_incremental -congestion_iterations 10 -allow_congestion
lassign [lane_add_detours $plans detour $label] touched new_nets new_names
lassign [chain_build $chain_plans 60.0 $label] chain_touched chain_nets chain_names
dict for {name net} $chain_touched { dict set touched $name $net }
set new_nets [concat $new_nets $chain_nets]
set new_names [concat $new_names $chain_names]
foreach name $new_nets { dict set touched $name [$block findNet $name] }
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
keepout_band_open $band
puts "$label: $markers_first markers after the route, [llength $markers] after clean-up ([elapsed] s)"
write_db $build/5_3_lane_clock_route.odb
extract_apart $build/5_3_lane_clock_route.odb $build/5_3_lane_clock_route.spef 5_3_lane_clock_route $label
read_spef -corner slow $build/5_3_lane_clock_route.spef
read_spef -corner fast $build/5_3_lane_clock_route.spef
read_constraints_after_tree none
lane_show $label "after the detour" [lane_all_offsets]
lassign [figures] setup1 hold1
puts [format "$label: setup %.1f ps, hold %.1f ps after (%d s)" $setup1 $hold1 [elapsed]]

# PADDING STEP ON THE ROUTE'S OWN EXTRACTION
set before [lane_all_offsets]
lane_show $label "before" $before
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
# Paths still under 15 ps at SS get a buffer after their stage with the most wire (path_lib.tcl),
# where that wire takes 15 ps or more and the endpoint keeps 30 ps of hold.
set setup_plans [setup_buffer_plans 15.0 15.0 30.0 $label]
set band [keepout_band_close $label]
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
    set short [expr {$n - [llength $padding]}]
    if {$short > 0} {
      # Fewer padding stages than the lane needs out: all come out, and the lane's detour (the clock
      # stage's or this stage's) is shortened for the rest, at 0.79 / 0.64 ps an um at SS / FF (the
      # detours' measured 121 / 90 ps for 110 um out and back, less two BUFx16f of 17 / 10 ps).
      lassign [dict get $before $lane] oss off
      set oss [expr {$oss - 19.0 * [llength $padding]}]
      set off [expr {$off - 10.6 * [llength $padding]}]
      set back ""
      set out ""
      foreach inst [$block getInsts] {
        if {[regexp "^clk_lane${index}_.*_back\$" [$inst getName]]} { set back $inst }
        if {[regexp "^clk_lane${index}_.*_out\$" [$inst getName]]} { set out $inst }
      }
      if {$back eq "" || $out eq ""} {
        puts "FAIL $label: $lane has [llength $padding] stages, $n to take out, and no detour to shorten"
        exit 1
      }
      set best_d 0
      set best_worst [expr {max(abs($oss), abs($off))}]
      for {set d 2} {$d <= 100} {incr d 2} {
        set worst [expr {max(abs($oss - 0.79 * $d), abs($off - 0.64 * $d))}]
        if {$worst < $best_worst} { set best_d $d; set best_worst $worst }
      }
      set bx [[$back getBBox] xMin]
      set ox [[$out getBBox] xMin]
      set step [expr {round($best_d * $dbu) * ($bx > $ox ? -1 : 1)}]
      $back setLocation [expr {$bx + $step}] [[$back getBBox] yMin]
      lappend new_names [$back getName]
      foreach term {A Y} { set net [[$back findITerm $term] getNet]; dict set touched [$net getName] $net }
      puts [format "$label %s: %d padding stages to take out, %d there; detour %s shortened by %d um, predicted worst %.1f ps" \
        $lane $n [llength $padding] [$back getName] $best_d $best_worst]
      set n [llength $padding]
    }
    foreach inst [lrange $padding end-[expr {$n - 1}] end] {
      if {$n == 0} break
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
lassign [setup_buffer_build $setup_plans $label] setup_touched setup_names
dict for {name net} $setup_touched { dict set touched $name $net }
set new_names [concat $new_names $setup_names]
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
keepout_band_open $band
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
set after [lane_all_offsets]
lane_show $label "after the padding step" $after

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
  hold_routed $hold_routed worst_lane_offset $worst router_violations $violations slew_pins_after [dict size $slew_after] \
  path_chains [llength $chain_plans] chain_cells [llength $chain_names] setup_buffers [llength $setup_names]]
if {$worst > 20.0 || $violations > 0 || [dict size $slew_after] || $setup_after < 0 || $hold_after < 0} {
  puts [format "OPEN $label: worst lane offset %.1f ps, %d router violations, %d slew pins, setup %.1f ps, hold %.1f ps" \
    $worst $violations [dict size $slew_after] $setup_after $hold_after]
}
