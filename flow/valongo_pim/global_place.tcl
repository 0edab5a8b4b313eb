source [file join [file dirname [info script]] session.tcl]
read_db $build/2_4_scan_swap.odb
early_lane_views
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
set north_strip 0
set south_strip [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pim_lane"} continue
  set box [$inst getBBox]
  if {[$box yMin] > [$die yMax] / 2} {
    set band_north [expr {min($band_north, [$box yMin])}]
    set north_strip [expr {max($north_strip, [$box yMax])}]
  } else {
    set band_south [expr {max($band_south, [$box yMax])}]
    set south_strip [expr {min($south_strip, [$box yMin])}]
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

# The fanin logic of an anchored station register belongs with it, so the registers' input pins are
# gathered whether or not the register itself is held. The band is cut in two at the keep-out. Column 0's
# stations and their logic stay west of it and everything else east, so that only column 0's own bus
# crosses the keep-out.
set band_units {^(u_dispatch_fifo|u_root_station|u_sequencer|u_beat_queue|u_reset_pipe|u_merge_fifo|g_column\\?\[[0-9]\\?\]\.u_station|g_drain\\?\[[0-9]\\?\]\.u_drain_station)\.}
set west_units {^(g_column\\?\[0\\?\]\.u_station|g_drain\\?\[0\\?\]\.u_drain_station)\.}
set largest 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  if {$area > $largest} {
    set largest $area
    set keepout $blockage
    set keepout_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lassign $keepout_box keepout_west - keepout_east
foreach side {west east} {
  set members($side) [dict create]
  set inputs($side) {}
}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![regexp $band_units $name]} continue
  set side [expr {[regexp $west_units $name] ? "west" : "east"}]
  lappend inputs($side) {*}[get_pins -of_objects $cell -filter "direction == input"]
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst isFixed]} continue
  dict set members($side) [$inst getName] $inst
}
# Column 0's fence takes only logic that feeds column 0's stations alone. A gate that also feeds the
# other columns, such as the inverter after each root station bit, stays east.
proc feeds_only {inst inside pattern} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set name [[$load getInst] getName]
      if {![regexp $pattern $name] && ![dict exists $inside $name]} { return 0 }
    }
  }
  return 1
}
foreach side {west east} {
  set candidates {}
  foreach cell [get_fanin -to $inputs($side) -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set own [expr {[regexp $band_units [$inst getName]] && [regexp $west_units [$inst getName]] == ($side eq "west")}]
    if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] && !$own} continue
    if {$side eq "east" && [dict exists $members(west) [$inst getName]]} continue
    lappend candidates $inst
  }
  if {$side eq "east"} {
    foreach inst $candidates { dict set members(east) [$inst getName] $inst }
    continue
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    set added 0
    foreach inst $candidates {
      if {[dict exists $members(west) [$inst getName]] || ![feeds_only $inst $members(west) $west_units]} continue
      dict set members(west) [$inst getName] $inst
      incr added
    }
    if {!$added} break
  }
}
set boxes(west) [list 540 [expr {$band_south + 1080}] [expr {$keepout_west - 1080}] [expr {$band_north - 1080}]]
set boxes(east) [list [expr {$keepout_east + 1080}] [expr {$band_south + 1080}] [expr {[$die xMax] - 540}] [expr {$band_north - 1080}]]
foreach side {west east} {
  set region($side) [odb::dbRegion_create $block band_$side]
  $region($side) setRegionType EXCLUSIVE
  odb::dbBox_create $region($side) {*}$boxes($side)
  set group($side) [odb::dbGroup_create $region($side) band_$side]
  dict for {name inst} $members($side) { $group($side) addInst $inst }
  puts "band fence $side of the keep-out holds [dict size $members($side)] cells"
}

# STRIPS
# The channels between lane columns are for repeaters and clock buffers. The channel interface and the
# write skid, with the logic in front of their registers, are fenced into the north strip, and the register
# block into the south strip. Blockages over the channels would not serve, because the placer counts each
# blockage against every region, and a region of two boxes is taken as their bounding box.
set strip_units(north) {^(u_channel_if|u_wr_skid)\.}
set strip_units(south) {^u_regs\.}
set strip_boxes(north) [list 540 [expr {$north_strip + 540}] [expr {[$die xMax] - 540}] [expr {[$die yMax] - 540}]]
set strip_boxes(south) [list 540 540 [expr {[$die xMax] - 540}] [expr {$south_strip - 540}]]
foreach side {north south} {
  set strip_members [dict create]
  set strip_inputs {}
  foreach cell [get_cells *] {
    if {![regexp $strip_units($side) [get_full_name $cell]]} continue
    lappend strip_inputs {*}[get_pins -of_objects $cell -filter "direction == input"]
    set inst [sta::sta_to_db_inst $cell]
    if {![$inst isFixed] && [$inst getGroup] eq "NULL"} { dict set strip_members [$inst getName] $inst }
  }
  foreach cell [get_fanin -to $strip_inputs -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] && ![regexp $strip_units($side) [$inst getName]]} continue
    dict set strip_members [$inst getName] $inst
  }
  set region($side) [odb::dbRegion_create $block strip_$side]
  $region($side) setRegionType EXCLUSIVE
  odb::dbBox_create $region($side) {*}$strip_boxes($side)
  set group($side) [odb::dbGroup_create $region($side) strip_$side]
  dict for {name inst} $strip_members { $group($side) addInst $inst }
  puts "strip fence $side holds [dict size $strip_members] cells"
}

# Scan flops have only QN, so an inverter follows each flop whose output leaves for a lane or a port.
# It joins its flop's fence.
set followers 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
  if {![string match INV* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set flop [$driver getInst]
  set fence [$flop getGroup]
  if {$fence eq "NULL" && [regexp $band_units [$flop getName]]} {
    set fence [expr {[regexp $west_units [$flop getName]] ? $group(west) : $group(east)}]
  }
  if {$fence eq "NULL"} continue
  $fence addInst $inst
  incr followers
}
puts "$followers output inverters join their flops' fences"

# The few cells left, ties among them, go to the north strip. The placer diverged on an open region
# that held only them, and the same happens to timing-driven buffers, so placement here is by wire
# length and the next stage repairs.
set leftover {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
  $group(north) addInst $inst
  lappend leftover [$inst getName]
}
puts "[llength $leftover] cells left over join the north strip: [join $leftover {, }]"

# The placer counts a blockage's area against every region, and the keep-out alone is most of a strip.
# It has no rows, so it is taken out for global placement only and legalization keeps clear of it.
odb::dbBlockage_destroy $keepout

# GLOBAL PLACEMENT
global_placement -density 0.6 -pad_left 1 -pad_right 1
foreach side {west east north south} {
  odb::dbGroup_destroy $group($side)
  odb::dbRegion_destroy $region($side)
}
odb::dbBlockage_create $block {*}$keepout_box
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

# COLUMN 0 CROSSING
# About 660 wires join column 0's side of the band (its stations, and lanes 0 and 4's bus pins) to the band
# east of the keep-out. The keep-out and its halo (floorplan.tcl) leave only M6 over lanes 1 and 5. Each
# signal net of at most 24 pins with its driver on one side of the keep-out and loads on the other gets a
# BUFx6f repeater in the channel between columns 0 and 1, driving the loads on the far side. The repeaters
# are spread evenly over the height of the north or south lane row, which spreads the M6 runs over lanes 1
# and 5 with them. A net whose west end is a lane 0 bus pin crosses north, one at lane 4 south; the station
# nets alternate. Clock and scan nets, and nets of more than 24 pins (scan enable, resets), are left to
# the tree and to repair. With a second repeater for each net in the channel between columns 1 and 2, at
# the same height within 48 um of the band, global routing still had overflow after 39 extra passes, where
# this plan had none after 22 (runs/valongo_pim/crossing.rst).
set sta_cells [dict create]
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL"} { dict set sta_cells [$inst getName] $cell }
}
# Found by identity, since a filter on a name with brackets (a lane's bus pin) matches nothing.
proc sta_pin {iterm} {
  foreach pin [get_pins -of_objects [dict get $::sta_cells [[$iterm getInst] getName]]] {
    if {[sta::sta_to_db_pin $pin] eq $iterm} { return $pin }
  }
  error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
# An end is west or east if it lies beside the keep-out, between the lane rows' far edges of the band.
proc crossing_side {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < $::band_south - 1000 || $y > $::band_north + 1000} { return "" }
  if {$x < $::keepout_west} { return west }
  if {$x > $::keepout_east} { return east }
  return ""
}
set crossings [dict create]
set north_side [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] > 24 || [llength [$net getBTerms]] > 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
  if {[lsearch -exact [lmap iterm $iterms {[$iterm getMTerm] getName}] CLK] >= 0} continue
  set from [crossing_side $driver]
  if {$from eq ""} continue
  set loads {}
  foreach iterm $iterms {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} continue
    set to [crossing_side $iterm]
    if {$to eq "" || $to eq $from} continue
    lappend loads $iterm
  }
  if {![llength $loads]} continue
  dict set crossings [$net getName] $loads
  # A lane bus pin on the west end decides the side: lanes 0 and 4 face the band from north and south.
  foreach iterm [concat [list $driver] $loads] {
    if {[crossing_side $iterm] ne "west" || ![[[$iterm getInst] getMaster] isBlock]} continue
    set box [$iterm getBBox]
    dict set north_side [$net getName] [expr {[$box yMin] > ($band_south + $band_north) / 2}]
  }
}
set lane_0_east 0
set lane_1_west [$die xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] < $keepout_west} { set lane_0_east [expr {max($lane_0_east, [$box xMax])}] }
  if {[$box xMin] < $keepout_east && [$box xMax] > $keepout_east} {
    set lane_1_west [expr {min($lane_1_west, [$box xMin])}]
  }
}
set channel_x [expr {($lane_0_east + $lane_1_west) / 2}]
set names {north {} south {}}
set alternate 0
foreach net_name [lsort -dictionary [dict keys $crossings]] {
  if {[dict exists $north_side $net_name]} {
    set side [expr {[dict get $north_side $net_name] ? "north" : "south"}]
  } else {
    set side [expr {$alternate % 2 ? "south" : "north"}]
    incr alternate
  }
  dict lappend names $side $net_name
}
# The lane row's height less 1.08 um at each end.
set channel_span [expr {($north_strip - $band_north) - 2160}]
set index 0
foreach side {north south} {
  set count [llength [dict get $names $side]]
  set slot 0
  foreach net_name [dict get $names $side] {
    set fraction [expr {($slot + 0.5) / $count}]
    if {$side eq "north"} {
      set channel_y [expr {$band_north + 1080 + $channel_span * $fraction}]
    } else {
      set channel_y [expr {$band_south - 1080 - $channel_span * $fraction}]
    }
    set loads [lmap iterm [dict get $crossings $net_name] {sta_pin $iterm}]
    # The buffer and its net get different names: a netlist can't hold a wire and a cell of one name, and
    # a SPEF written with both annotates neither. insert_buffer appends a number to the names it is given.
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $loads \
      -location [list [expr {$channel_x / double($dbu)}] [expr {$channel_y / double($dbu)}]] \
      -buffer_name column_0_crossing_$index -net_name column_0_crossing_net_$index
    incr index
    incr slot
  }
  puts "$count column 0 crossing nets $side of the keep-out"
}
puts "$index column 0 crossings, each with a repeater in the channel at x = [expr {$channel_x / double($dbu)}] um"

write_db $build/3_1_global_place.odb
