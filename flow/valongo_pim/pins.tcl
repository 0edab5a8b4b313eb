source [file join [file dirname [info script]] session.tcl]
read_db $build/2_1_floorplan.odb
suppress_message PPL 70
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set middle [expr {$die_width / 2}]

# Spread pins evenly from west to east on M5 along one edge, each on an M5 track.
proc place_edge {names edge west east} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($east - $west) / ($count - 1) : 0}]
  set y [expr {$edge eq "north" ? $::die_height : 0}]
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {0.012 + 0.048 * round(($west + $i * $step - 0.012) / 0.048)}]
    place_pin -pin_name [lindex $names $i] -layer M5 -location [list $x $y] -pin_size {0.024 0.288} \
      -force_to_die_boundary -placed_status
  }
}
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

# NORTH EDGE
# Read and write data bits alternate over the part of the edge east of the keep-out, so the dispatch FIFO,
# root station and drain merge that they feed settle in the band east of it. The command group sits in the
# middle of the run, and the opcode bits flank cmd_ready to keep the 228 ps opcode-to-ready path short.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { set keepout_east [expr {[[$blockage getBBox] xMax] / double($dbu)}] }
}
set command [list rst_n clk cmd_valid]
for {set i 63} {$i >= 4} {incr i -1} { lappend command "cmd_data\[$i\]" }
lappend command {cmd_data[3]} {cmd_data[2]} cmd_ready {cmd_data[1]} {cmd_data[0]}
set data [list rd_valid wr_valid wr_ready]
for {set i 0} {$i < 512} {incr i} { lappend data "rd_data\[$i\]" "wr_data\[$i\]" }
set half [expr {[llength $data] / 2}]
place_edge [concat [lrange $data 0 [expr {$half - 1}]] $command [lrange $data $half end]] north \
  [expr {$keepout_east + 2.0}] [expr {$die_width - 2.0}]

# SOUTH EDGE
# The AHB-Lite group is centred under the band's register slave. Core chain k enters and leaves beside lane k's
# own scan pins, and the fabric chain and scan_en sit beside the AHB group.
set bus [list hclk hresetn hsel hready hwrite]
lappend bus {*}[bits htrans 2] {*}[bits hsize 3] {*}[bits haddr 12] {*}[bits hwdata 32]
lappend bus hreadyout hresp {*}[bits hrdata 32]
place_edge $bus south [expr {$middle - 24.0}] [expr {$middle + 24.0}]
place_edge [list scan_en {scan_in[8]} {scan_out[8]}] south [expr {$middle + 26.0}] [expr {$middle + 27.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pim_lane"} continue
  regexp {(\d+)\D*$} [$inst getName] -> index
  set lane_pin [[$inst findITerm scan_in] getBBox]
  set x [expr {[$lane_pin xMin] / double($dbu)}]
  # Lanes k and k + 4 share a column, so the north lane's chain pins step 4 um west. East of the
  # pin would put lane 3's chain outside the die.
  if {$index < 4} { set x [expr {$x - 4.0}] }
  place_edge [list "scan_in\[$index\]" "scan_out\[$index\]"] south $x [expr {$x + 1.0}]
}

# Every port must now have a place on the north or south edge.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $build/2_2_pins.odb
