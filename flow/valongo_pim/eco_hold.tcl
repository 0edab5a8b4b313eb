source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

# SECOND ECO ROUND: HOLD BY DELAY CELLS IN PLACE, ON THE ECO ROUTE'S OWN EXTRACTION
# The ECO stage repairs on the extraction of the route it starts from, but the nets that its clock edits
# and its repair make are estimated from placement there, and the route then reads differently. On the
# 84d274e route, hold after the stage's route was -20.4 ps at FF: 46 rd_data and 9 cmd_data inputs into
# the channel interface's registers, whose clock comes 25 to 45 ps after the register mean at every
# corner (runs/valongo_pim/eco.rst). A first form of this round inserted 138 delay cells with
# repair_timing; they went into the full rows under the north edge's pins, and the router kept 34
# violations there. This form adds and moves no cell: a buffer on a failing hold path becomes the
# delay cell of its own width (BUFx2 to HB2xp67, BUFx3 to HB3xp67, BUFx4 to HB4xp67, RVT), one at a
# time from the path's start, until the endpoint has the margin. The route is then the ECO stage's
# again: every wire taken off, the guides kept, and the whole die routed along them.
read_top_corners $build/5_3_eco.odb
set_thread_count 12
set_top_rc
restrict_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build/reports
file mkdir $report_dir
set_routing_layers -signal M2-M7 -clock M4-M7
set start [clock seconds]
proc elapsed {} { return [expr {[clock seconds] - $::start}] }

# Extraction drops the router's patches from the database it runs on, so every extraction here runs in
# a session of its own that writes only the SPEF.
proc extract_apart {db_file spef_file tag} {
  global build
  set extract_script $build/5_3_eco_hold_extract_$tag.tcl
  set handle [open $extract_script w]
  puts $handle "# Written by flow/valongo_pim/eco_hold.tcl, which runs it."
  puts $handle "source [file join [file dirname [info script]] session.tcl]"
  puts $handle "source [file join [file dirname [info script]] stage_report.tcl]"
  puts $handle "read_top_corners $db_file"
  puts $handle {define_process_corner -ext_model_index 0 X}
  puts $handle {extract_parasitics -ext_model_file $platform/rcx_patterns.rules}
  puts $handle "write_spef $spef_file"
  close $handle
  file delete $spef_file
  if {[catch {exec openroad -no_init -exit $extract_script > $build/logs/5_3_eco_hold_extract_$tag.log 2>@1} message]} {
    puts "FAIL ECO hold: extraction session failed ($message), see $build/logs/5_3_eco_hold_extract_$tag.log"
    exit 1
  }
  if {![file exists $spef_file]} {
    puts "FAIL ECO hold: extraction session wrote no $spef_file"
    exit 1
  }
}
proc figures {} {
  set setup [slack_ps slow max]
  set hold [expr {min([slack_ps fast min], [slack_ps slow min])}]
  scan_enable 1
  set hold [expr {min($hold, [slack_ps fast min], [slack_ps slow min])}]
  scan_enable 0
  return [list $setup $hold]
}

extract_apart $build/5_3_eco.odb $build/5_3_eco_hold_before.spef before
estimate_parasitics -placement
read_spef -corner slow $build/5_3_eco_hold_before.spef
read_spef -corner fast $build/5_3_eco_hold_before.spef
read_constraints_after_tree none
lassign [figures] setup_before hold_before
puts [format "ECO hold before: setup %.1f ps at SS, hold %.1f ps (worst of SS and FF, both modes) (%d s)" \
  $setup_before $hold_before [elapsed]]

# DELAY CELLS IN PLACE
# Path objects go stale once a cell changes, so each mode's failing paths are read first, as endpoints
# with the candidate cells on their data paths. A cell is swapped only where its worst setup slack at
# SS is at least 30 ps, more than one swap costs.
set hold_margin 5.0
proc delay_twin {cell} {
  if {![regexp {^BUFx([234])_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> size]} { return "" }
  return [lindex [get_lib_cells */HB${size}xp67_ASAP7_75t_R] 0]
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
unset_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
global_route -start_incremental -congestion_iterations 10 -allow_congestion
set swapped [dict create]
set endpoints 0
set unmet {}
foreach mode {0 1} {
  scan_enable $mode
  set work {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 5000 -endpoint_path_count 1] {
    set candidates {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [delay_twin $cell] eq ""} continue
      lappend candidates $cell
    }
    lappend work [list [get_property $path endpoint] $candidates]
  }
  foreach item $work {
    lassign $item endpoint candidates
    incr endpoints
    foreach cell $candidates {
      if {[get_property $endpoint slack_min] >= $hold_margin} break
      if {[delay_twin $cell] eq "" || [output_slack $cell max] < 30.0} continue
      replace_cell $cell [delay_twin $cell]
      dict set swapped [get_full_name $cell] $cell
    }
    set slack [get_property $endpoint slack_min]
    if {$slack < 0} { lappend unmet [format "%s %.1f ps" [get_full_name $endpoint] $slack] }
  }
}
scan_enable 0
lassign [figures] setup_swapped hold_swapped
puts [format "ECO hold: %d endpoints under %.0f ps, %d buffers made delay cells, setup %.1f ps, hold %.1f ps (%d s)" \
  $endpoints $hold_margin [dict size $swapped] $setup_swapped $hold_swapped [elapsed]]
if {[llength $unmet]} {
  puts "ECO hold: left under 0 ps: [join $unmet {, }]"
}

# NETS TO ROUTE AGAIN
# No cell moved, so only the swapped cells' nets change pins; the global route takes them again and
# then every net's wires go, the guides staying.
set touched [dict create]
dict for {name cell} $swapped {
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { dict set touched [get_full_name $net] 1 }
  }
}
global_route -end_incremental -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $report_dir/5_3_eco_hold_congestion.rpt
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO hold: [dict size $touched] nets with new pins; wires of $destroyed nets taken off, guides kept ([elapsed] s)"

# DETAILED ROUTE
# As in the ECO stage: if the router stops with DRT-1231 (a pin left without an access point), the nets
# of that cell and of the cells around it are routed again, up to three times.
proc reroute_around {pin_name} {
  set block [ord::get_db_block]
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst [string map {\\ {}} $inst_name]]
  if {$inst eq "NULL"} { set inst [$block findInst $inst_name] }
  if {$inst eq "NULL"} {
    puts "FAIL ECO hold: no instance $inst_name for the pin the router could not reach"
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
  puts "ECO hold: [dict size $nets] nets around $inst_name routed again"
}
set attempt 0
set route_file $report_dir/5_3_eco_hold_route.log
while {1} {
  set failed [catch {tee -file $route_file [list detailed_route -droute_end_iter 24 \
    -output_drc $report_dir/5_3_eco_hold_drc.rpt -drc_report_iter_step 10 -verbose 1]} message]
  set handle [open $route_file r]
  set route_log [read $handle]
  close $handle
  if {!$failed} break
  incr attempt
  if {$attempt > 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    puts "FAIL ECO hold: detailed route stopped: $message"
    exit 1
  }
  reroute_around $pin_name
}
set counts [regexp -all -inline -line {Number of violations = (\d+)} $route_log]
if {![llength $counts]} {
  puts "FAIL ECO hold: no violation count in the router's log"
  exit 1
}
set violations [lindex $counts end]
set routed [design_is_routed]
check_placement -verbose
write_db $build/5_3_eco_hold.odb
puts "ECO hold: detailed route done, $violations violations ([elapsed] s)"
if {!$routed} {
  puts "FAIL ECO hold: not every net is routed"
  exit 1
}

# RESULT ON THE NEW ROUTE'S EXTRACTION
extract_apart $build/5_3_eco_hold.odb $build/5_3_eco_hold_after.spef after
read_spef -corner slow $build/5_3_eco_hold_after.spef
read_spef -corner fast $build/5_3_eco_hold_after.spef
read_constraints_after_tree none
lassign [figures] setup_after hold_after
puts [format "ECO hold after: setup %.1f ps at SS, hold %.1f ps, %d delay cells (%d s)" \
  $setup_after $hold_after [dict size $swapped] [elapsed]]
report_stage 5_3_eco_hold [dict create setup_before $setup_before hold_before $hold_before \
  delay_cell_swaps [dict size $swapped] nets_with_new_pins [dict size $touched] router_violations $violations]
if {$violations > 0} {
  puts "OPEN ECO hold: $violations router violations left for sign-off's drc"
}
