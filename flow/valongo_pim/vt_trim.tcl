source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] route_lib.tcl]
source [file join [file dirname [info script]] trim_lib.tcl]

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
set label "Vt trim"
set start [clock seconds]
proc elapsed {} { return [expr {[clock seconds] - $::start}] }

extract_apart $build/5_3_route_clean.odb $build/5_3_vt_trim.spef 5_3_vt_trim $label
read_spef -corner slow $build/5_3_vt_trim.spef
read_spef -corner fast $build/5_3_vt_trim.spef
read_constraints_after_tree none

lassign [figures] setup_before hold_before
puts [format "Vt trim before: setup %.1f ps at SS, hold %.1f ps (worst of SS and FF, both modes) (%d s)" \
  $setup_before $hold_before [elapsed]]

# SLEW
set slew_before [slew_pins $label]
set drivers [dict create]
dict for {name cell} [drivers_of $slew_before $label] {
  if {[kept_vt $name] || [lvt_twin $cell] eq ""} continue
  dict set drivers $name $cell
}
set room [hold_rooms $drivers]
set slew_swaps 0
dict for {name cell} $drivers {
  if {[dict get $room $name] < 10.0} continue
  replace_cell $cell [lvt_twin $cell]
  incr slew_swaps
}
set slew_after [slew_pins $label]
lassign [figures] setup_slew hold_slew
puts [format "Vt trim, slew: %d pins over at SS, %d drivers with an LVT twin, %d made LVT, %d pins over after; setup %.1f ps, hold %.1f ps (%d s)" \
  [llength $slew_before] [dict size $drivers] $slew_swaps [llength $slew_after] $setup_slew $hold_slew [elapsed]]

# SETUP
# On the 56b6927 release run the ECO stage's own route left setup at -39.4 ps at SS, on the path from
# the root station round the keep-out to the column 0 station (six repeaters, four of them RVT, and
# the crossing buffer) and at -11.1 ps on rst_n into the status counters. Cells so made fast keep
# under 30 ps of setup room, so the hold step below leaves them LVT.
set setup_lines [setup_trim 3.0 10.0]
set setup_swaps 0
foreach line $setup_lines { regexp {, (\d+) cells made LVT} $line -> done; incr setup_swaps $done }
puts "Vt trim, setup: [join $setup_lines {; }] ([elapsed] s)"

# HOLD
set hold_lines [hold_trim 3.0 30.0]
set swapped 0
foreach line $hold_lines { regexp {, (\d+) cells made RVT} $line -> done; incr swapped $done }
puts "Vt trim, hold: [join $hold_lines {; }] ([elapsed] s)"

write_db $build/5_3_vt_trim.odb
lassign [figures] setup_after hold_after
report_stage 5_3_vt_trim [dict create setup_before $setup_before hold_before $hold_before slew_pins_before [llength $slew_before] \
  slew_pins_after [llength [slew_pins $label]] lvt_swaps $slew_swaps setup_lvt_swaps $setup_swaps rvt_swaps $swapped]
if {$hold_after < 0 || $setup_after < 0} {
  puts [format "OPEN Vt trim: setup %.1f ps, hold %.1f ps left" $setup_after $hold_after]
}
