source [file join [file dirname [info script]] session.tcl]
read_db $build/2_4_scan_swap.odb
read_slow_corner
read_constraints
restrict_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# BAND
# The dispatch FIFO, sequencer, root station and the bus stations belong in the band, but left alone the
# placer draws the FIFO and the root station up into the channels between the north lanes. Their cells,
# found by name, and the logic in front of their registers are fenced into the band for global placement
# only. The fence is removed afterwards so that repair buffers and legalization are free.
set band_south 0
set band_north [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pim_lane"} continue
  set box [$inst getBBox]
  if {[$box yMin] > [$die yMax] / 2} {
    set band_north [expr {min($band_north, [$box yMin])}]
  } else {
    set band_south [expr {max($band_south, [$box yMax])}]
  }
}
# COLUMN STATIONS
# Column station c and drain station c serve lanes c and c + 4, whose bus pin windows face each other across
# the band. The placer draws both stations toward the root station, so their cells, found by name, are set
# out in rows across the middle of the band under the window and held there during global placement.
set band_middle [expr {($band_south + $band_north) / 2}]
set row_origin 540
set anchored {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pim_lane"} continue
  regexp {(\d+)\D*$} [$inst getName] -> column
  if {$column >= 4} continue
  set west [$die xMax]
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {abs([$pin yMin] - [[$inst getBBox] yMin]) > $dbu} continue
    set west [expr {min($west, [$pin xMin])}]
    set east [expr {max($east, [$pin xMax])}]
  }
  set pattern "^(g_column\\\\?\\\[$column\\\\?\\\]\\.u_station|g_drain\\\\?\\\[$column\\\\?\\\]\\.u_drain_station)\\."
  set named {}
  foreach station [$block getInsts] {
    if {[regexp $pattern [$station getName]]} { lappend named [list [$station getName] $station] }
  }
  set cells [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
  set x $west
  set y [expr {$row_origin + 270 * int(($band_middle + 9 * $dbu - $row_origin) / 270)}]
  foreach station $cells {
    set width [[$station getMaster] getWidth]
    if {$x + $width > $east} {
      set x $west
      set y [expr {$y - 270}]
    }
    $station setLocation [expr {54 * (($x + 53) / 54)}] $y
    $station setPlacementStatus FIRM
    lappend anchored $station
    set x [expr {$x + 2 * $width}]
  }
  puts "column $column: [llength $cells] station cells under x [expr {$west / double($dbu)}] to [expr {$east / double($dbu)}]"
}

set band_units {^(u_dispatch_fifo|u_root_station|u_sequencer|u_beat_queue|u_reset_pipe|u_merge_fifo|g_column\\?\[[0-9]\\?\]\.u_station|g_drain\\?\[[0-9]\\?\]\.u_drain_station)\.}
set members [dict create]
set inputs {}
foreach cell [get_cells *] {
  if {![regexp $band_units [get_full_name $cell]]} continue
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst isFixed]} continue
  dict set members [$inst getName] $inst
  lappend inputs {*}[get_pins -of_objects $cell -filter "direction == input"]
}
foreach cell [get_fanin -to $inputs -flat -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
  if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] && ![regexp $band_units [$inst getName]]} continue
  dict set members [$inst getName] $inst
}
set band [odb::dbRegion_create $block band]
$band setRegionType EXCLUSIVE
odb::dbBox_create $band 540 [expr {$band_south + 1080}] [expr {[$die xMax] - 540}] [expr {$band_north - 1080}]
set band_group [odb::dbGroup_create $band band]
dict for {name inst} $members { $band_group addInst $inst }
puts "band fence holds [dict size $members] cells"

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
odb::dbGroup_destroy $band_group
odb::dbRegion_destroy $band
foreach station $anchored { $station setPlacementStatus PLACED }

# OPCODE-TO-READY CONE
# cmd_ready and wr_valid leave 228 ps between their input and output budgets. The sequencer in the band
# pulls their flag registers south, and the path then crosses the lane row twice. Their fan-in cones, flag
# registers included, are moved into the north strip under the command pins and legalized there later.
# A placement fence this small made the placer diverge (GPL-0304).
set ready_pin [[lindex [[$block findBTerm cmd_ready] getBPins] 0] getBBox]
set middle [expr {([$ready_pin xMin] + [$ready_pin xMax]) / 2}]
set top_row [expr {[$die yMax] - 1620}]
set moved 0
foreach cell [get_fanin -to [get_ports {cmd_ready wr_valid}] -flat -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set x [expr {max($middle - 12 * $dbu, min($middle + 12 * $dbu, $x))}]
  set y [expr {$top_row - ($moved % 20) * 270}]
  $inst setLocation $x $y
  incr moved
}
puts "moved $moved cells of the opcode-to-ready cone into the north strip"

write_db $build/3_1_global_place.odb
