source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

# THRESHOLD-VOLTAGE TRIM ON THE CLEAN ROUTE: SLEW, SETUP, THEN HOLD
# Twins of the other threshold voltage share footprint and pins, so a swap changes no wire and the
# extraction stays valid; fill and the final stage follow. On the clean route's own extraction:
# - Slew. The driver of each net over its slew limit at SS becomes its LVT twin, which drives harder,
#   where its own worst hold slack in both modes is at least 10 ps. On the dfde3a9 route, 252 such
#   swaps (a trial on its final database) took the misses from 288 to 99 with setup and hold unchanged;
#   the rest are mostly the column 0 crossing inputs, whose 290 um of M2 and M3 no driver mends.
# - Hold. The last router passes move wires that the second round's extraction had read: on the
#   f8977f8 route, hold read +0.2 ps after the round and -0.44 ps at FF in sign-off, on two lane 0 drain
#   outputs into drain station 0, whose data paths hold no buffer that could become a delay cell but
#   whose capture registers are LVT. A cell on a hold path under the margin becomes its RVT twin where
#   its own worst setup slack is at least 30 ps (runs/valongo_pim/eco.rst).
read_top_corners $build/5_3_route_clean.odb
set_top_rc
set block [ord::get_db_block]
set start [clock seconds]
proc elapsed {} { return [expr {[clock seconds] - $::start}] }

# Extraction drops the router's patches from the database it runs on, so it runs in a session of its
# own that writes only the SPEF.
set spef_file $build/5_3_vt_trim.spef
set extract_script $build/5_3_vt_trim_extract.tcl
set handle [open $extract_script w]
puts $handle "# Written by flow/valongo_pim/vt_trim.tcl, which runs it."
puts $handle "source [file join [file dirname [info script]] session.tcl]"
puts $handle "source [file join [file dirname [info script]] stage_report.tcl]"
puts $handle "read_top_corners $build/5_3_route_clean.odb"
puts $handle {define_process_corner -ext_model_index 0 X}
puts $handle {extract_parasitics -ext_model_file $platform/rcx_patterns.rules}
puts $handle "write_spef $spef_file"
close $handle
file delete $spef_file
if {[catch {exec openroad -no_init -exit $extract_script > $build/logs/5_3_vt_trim_extract.log 2>@1} message]} {
  puts "FAIL Vt trim: extraction session failed ($message), see $build/logs/5_3_vt_trim_extract.log"
  exit 1
}
if {![file exists $spef_file]} {
  puts "FAIL Vt trim: extraction session wrote no $spef_file"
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
puts [format "Vt trim before: setup %.1f ps at SS, hold %.1f ps (worst of SS and FF, both modes) (%d s)" \
  $setup_before $hold_before [elapsed]]

# SLEW
proc lvt_twin {cell} {
  if {![regexp {^(.+)_ASAP7_75t_R$} [get_property $cell ref_name] -> base]} { return "" }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_L] 0]
}
proc hold_room {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scene slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      puts "FAIL Vt trim: an unread line in the slew report: $line"
      exit 1
    }
  }
  return $pins
}
set slew_before [slew_pins]
set drivers [dict create]
foreach name $slew_before {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  # A lane's bus pin (u_lane5/bcast_data[191]) is matched by its name as reported, with a bit index.
  if {[llength $pin] != 1} { set pin [get_pins -quiet $name] }
  if {[llength $pin] != 1} {
    puts "FAIL Vt trim: slew report pin $name not found"
    exit 1
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    # Clock cells and synchronizers keep their threshold voltage.
    if {[regexp {^(clkbuf|clkload|delaybuf|clk_lane|clk_register|clk_gate)} $cell_name] || [is_synchronizer $cell_name]} continue
    if {[lvt_twin $cell] ne ""} { dict set drivers $cell_name $cell }
  }
}
# Hold room is read for every driver in one mode, then the other, before any swap.
set room [dict create]
foreach mode {0 1} {
  scan_enable $mode
  dict for {name cell} $drivers {
    set slack [hold_room $cell]
    if {![dict exists $room $name] || $slack < [dict get $room $name]} { dict set room $name $slack }
  }
}
scan_enable 0
set slew_swaps 0
dict for {name cell} $drivers {
  if {[dict get $room $name] < 10.0} continue
  replace_cell $cell [lvt_twin $cell]
  incr slew_swaps
}
set slew_after [slew_pins]
lassign [figures] setup_slew hold_slew
puts [format "Vt trim, slew: %d pins over at SS, %d drivers with an LVT twin, %d made LVT, %d pins over after; setup %.1f ps, hold %.1f ps (%d s)" \
  [llength $slew_before] [dict size $drivers] $slew_swaps [llength $slew_after] $setup_slew $hold_slew [elapsed]]

# HOLD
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

# SETUP
# On the 56b6927 release run the ECO stage's own route left setup at -39.4 ps at SS, on the path from
# the root station round the keep-out to the column 0 station (six repeaters, four of them RVT, and
# the crossing buffer) and at -11.1 ps on rst_n into the status counters. A cell on a path under the
# margin becomes its LVT twin where its own worst hold slack in both modes is at least 10 ps, as the
# slew swaps above; rounds go on while they swap and setup is under the margin. Cells so made fast
# keep under 30 ps of setup room, so the hold trim below leaves them LVT.
set setup_margin 3.0
set setup_swaps 0
set setup_lines {}
for {set round 0} {$round < 4} {incr round} {
  set candidates [dict create]
  set endpoints 0
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 5000 -endpoint_path_count 1] {
    incr endpoints
    foreach cell [path_cells $path] {
      if {[lvt_twin $cell] ne ""} { dict set candidates [get_full_name $cell] $cell }
    }
  }
  set setup_hold_room [dict create]
  foreach mode {0 1} {
    scan_enable $mode
    dict for {name cell} $candidates {
      set slack [hold_room $cell]
      if {![dict exists $setup_hold_room $name] || $slack < [dict get $setup_hold_room $name]} {
        dict set setup_hold_room $name $slack
      }
    }
  }
  scan_enable 0
  set done 0
  dict for {name cell} $candidates {
    if {[dict get $setup_hold_room $name] < 10.0} continue
    replace_cell $cell [lvt_twin $cell]
    incr done
  }
  incr setup_swaps $done
  lassign [figures] setup hold
  lappend setup_lines [format "round %d: %d paths under %.0f ps, %d cells made LVT, setup %.1f ps, hold %.1f ps" \
    $round $endpoints $setup_margin $done $setup $hold]
  if {$done == 0 || $setup >= $setup_margin} break
}
puts "Vt trim, setup: [join $setup_lines {; }] ([elapsed] s)"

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
puts "Vt trim, hold: [join $lines {; }] ([elapsed] s)"

write_db $build/5_3_vt_trim.odb
lassign [figures] setup_after hold_after
report_stage 5_3_vt_trim [dict create setup_before $setup_before hold_before $hold_before slew_pins_before [llength $slew_before] \
  slew_pins_after [llength [slew_pins]] lvt_swaps $slew_swaps setup_lvt_swaps $setup_swaps rvt_swaps $swapped]
if {$hold_after < 0 || $setup_after < 0} {
  puts [format "OPEN Vt trim: setup %.1f ps, hold %.1f ps left" $setup_after $hold_after]
}
