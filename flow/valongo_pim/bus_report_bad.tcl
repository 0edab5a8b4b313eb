# Writes a copy of the routed top with one crossing wire made wrong, for seeing the bus report's
# obstruction rule fail (doc/bus_plan.rst). BAD_CASE "deep": an M5 path of a crossing net 20 um into
# lane 5, away from any pin; "past_pin": the same net's wire at lane 0's op_code[1] pin (1 um deep) carried 3 um
# past the pin's box into the lane. Reads BUS_DB, writes BAD_DB.
read_db $::env(BUS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet column_0_crossing_net_6667]
if {$net eq "NULL"} {
  puts "FAIL bad copy: no net column_0_crossing_net_6667"
  exit 1
}
set layer [[ord::get_db_tech] findLayer M5]
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pim_lane"} { dict set lanes [$inst getName] [$inst getBBox] }
}
switch $::env(BAD_CASE) {
  deep {
    set box [dict get $lanes u_lane5]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / 144 * 144}]
    set y0 [expr {[$box yMin] + 40 * $dbu}]
    set y1 [expr {$y0 + 20 * $dbu}]
  }
  past_pin {
    set box [dict get $lanes u_lane0]
    set x 68412
    set y0 [expr {[$box yMin] - 100}]
    set y1 [expr {[$box yMin] + 3 * $dbu}]
  }
  default {
    puts "FAIL bad copy: BAD_CASE must be deep or past_pin"
    exit 1
  }
}
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y0
$encoder addPoint $x $y1
$encoder end
puts "bad copy: $::env(BAD_CASE), M5 path of [$net getName] at x [expr {$x / double($dbu)}] from y [expr {$y0 / double($dbu)}] to [expr {$y1 / double($dbu)}] um"
write_db $::env(BAD_DB)
