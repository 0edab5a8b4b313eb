# Net pin boxes of a placed top database, one line a net (x0 y0 x1 y1 pins, DBU), for rudy_map.py.
# Used for the global route trials in release.rst: DB=<odb> OUT=<txt> openroad -no_init -exit rudy_pins.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {10 * $dbu}]
set out [open $::env(OUT) w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set xs {}; set ys {}
  foreach it [$net getITerms] { set b [$it getBBox]; lappend xs [expr {([$b xMin]+[$b xMax])/2}]; lappend ys [expr {([$b yMin]+[$b yMax])/2}] }
  foreach bt [$net getBTerms] { set b [$bt getBBox]; lappend xs [$b xMin]; lappend ys [$b yMin] }
  if {[llength $xs] < 2} continue
  puts $out "[tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] [llength $xs]"
}
close $out
