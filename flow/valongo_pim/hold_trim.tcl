source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

# HOLD TRIM ON THE CLEAN ROUTE
# The last router passes move wires that the second round's extraction had read: on the f8977f8 route,
# hold read +0.2 ps after the round and -0.44 ps at FF in sign-off, on two lane 0 drain outputs into
# drain station 0 (runs/valongo_pim/eco.rst). Their data paths hold no buffer that could become a delay
# cell, but their capture registers are LVT. Here, on the final route's own extraction, a cell on a hold
# path under the margin becomes its RVT twin where its own worst setup slack is at least 30 ps. Twins
# share footprint and pins, so no wire changes and the extraction stays valid; fill and the final
# stage follow.
read_top_corners $build/5_3_route_clean.odb
set_top_rc
set block [ord::get_db_block]
set start [clock seconds]
proc elapsed {} { return [expr {[clock seconds] - $::start}] }

# Extraction drops the router's patches from the database it runs on, so it runs in a session of its
# own that writes only the SPEF.
set spef_file $build/5_3_hold_trim.spef
set extract_script $build/5_3_hold_trim_extract.tcl
set handle [open $extract_script w]
puts $handle "# Written by flow/valongo_pim/hold_trim.tcl, which runs it."
puts $handle "source [file join [file dirname [info script]] session.tcl]"
puts $handle "source [file join [file dirname [info script]] stage_report.tcl]"
puts $handle "read_top_corners $build/5_3_route_clean.odb"
puts $handle {define_process_corner -ext_model_index 0 X}
puts $handle {extract_parasitics -ext_model_file $platform/rcx_patterns.rules}
puts $handle "write_spef $spef_file"
close $handle
file delete $spef_file
if {[catch {exec openroad -no_init -exit $extract_script > $build/logs/5_3_hold_trim_extract.log 2>@1} message]} {
  puts "FAIL hold trim: extraction session failed ($message), see $build/logs/5_3_hold_trim_extract.log"
  exit 1
}
if {![file exists $spef_file]} {
  puts "FAIL hold trim: extraction session wrote no $spef_file"
  exit 1
}
read_spef -corner slow $spef_file
read_spef -corner fast $spef_file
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
puts [format "Hold trim before: setup %.1f ps at SS, hold %.1f ps (worst of SS and FF, both modes) (%d s)" \
  $setup_before $hold_before [elapsed]]

# An LVT cell's RVT twin, or "".
proc rvt_twin {cell} {
  if {![regexp {^(.+)_ASAP7_75t_L$} [get_property $cell ref_name] -> base]} { return "" }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_R] 0]
}
proc setup_room {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}
# The cells of a path's data part, the capture register included; lanes, clock cells and
# synchronizers are left as they are.
proc path_cells {path} {
  set cells [dict create]
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} continue
    if {[get_property $cell ref_name] eq "pim_lane"} continue
    set name [get_full_name $cell]
    if {[regexp {^(clkbuf|clkload|delaybuf|clk_lane|clk_register|clk_gate)} $name] || [is_synchronizer $name]} continue
    dict set cells $name $cell
  }
  return [dict values $cells]
}

set hold_margin 3.0
set swapped 0
set lines {}
for {set round 0} {$round < 4} {incr round} {
  set candidates [dict create]
  set endpoints 0
  foreach mode {0 1} {
    scan_enable $mode
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 5000 -endpoint_path_count 1] {
      incr endpoints
      foreach cell [path_cells $path] {
        if {[rvt_twin $cell] ne ""} { dict set candidates [get_full_name $cell] $cell }
      }
    }
  }
  scan_enable 0
  set done 0
  dict for {name cell} $candidates {
    if {[setup_room $cell] < 30.0} continue
    replace_cell $cell [rvt_twin $cell]
    incr done
  }
  incr swapped $done
  lassign [figures] setup hold
  lappend lines [format "round %d: %d paths under %.0f ps, %d cells made RVT, setup %.1f ps, hold %.1f ps" \
    $round $endpoints $hold_margin $done $setup $hold]
  if {$done == 0 || $hold >= $hold_margin} break
}
puts "Hold trim: [join $lines {; }] ([elapsed] s)"

write_db $build/5_3_hold_trim.odb
lassign [figures] setup_after hold_after
report_stage 5_3_hold_trim [dict create setup_before $setup_before hold_before $hold_before rvt_swaps $swapped]
if {$hold_after < 0 || $setup_after < 0} {
  puts [format "OPEN hold trim: setup %.1f ps, hold %.1f ps left" $setup_after $hold_after]
}
