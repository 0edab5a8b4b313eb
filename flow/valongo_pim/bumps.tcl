source [file join [file dirname [info script]] session.tcl]
read_db $build/2_3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# M9 STRAPS
# Strap centres of each supply net, west to east, in um.
set straps [dict create]
foreach name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  if {[llength $centres] < 8} {
    puts "FAIL bumps: $name has [llength $centres] M9 straps"
    exit 1
  }
  dict set straps $name [lsort -real -unique $centres]
}

# BUMP ARRAY
# Rows are 40 um apart and centred on the die. Along a row the nets alternate on every second
# strap pair, 46.8 and 53.2 um apart, and the next row swaps them, so no two bumps stand closer
# than 40 um. Each bump feeds its strap at three points under its 20 um pad.
set row_pitch 40.0
set height [expr {[$die yMax] / double($dbu)}]
set rows [expr {int(floor($height / $row_pitch))}]
set first_row [expr {($height - ($rows - 1) * $row_pitch) / 2}]
set sources [dict create VDD {} VSS {}]
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$first_row + $row * $row_pitch}]
  foreach name {VDD VSS} {
    set phase [expr {($row + ($name eq "VSS")) % 2 ? 2 : 0}]
    set index 0
    foreach x [dict get $straps $name] {
      if {$index % 4 == $phase} {
        foreach offset {-8.0 0.0 8.0} {
          dict lappend sources $name [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
      }
      incr index
    }
  }
}

set handle [open $build/bumps.toml w]
dict for {name points} $sources {
  puts $handle "sources.$name = \[\n  [join $points ",\n  "],\n\]"
  puts "$name: [expr {[llength $points] / 3}] bumps"
}
close $handle
