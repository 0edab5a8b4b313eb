source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
set failures 0

# TARGETS
set clearance_um 2.0
set slvt_limit 28.0
# The top's tree clocks each lane early by the lane's insertion, so that the lane registers and
# the top's registers see the clock together. The routed design is held at both corners to the
# 20 ps that the tree is built to at SS.
set boundary_tolerance 20.0
# Channel cells: buffers, inverters and clock gates, with fill, decap and taps. Clock inverters (CKINVDC)
# count as clock cells: they are the tree builder's dummy loads, which it hangs on clock nets to balance
# its branches (about 600 in the top's tree), and one of them may stand in a channel beside its branch.
set channel_masters {^(BUF|INV|CKINV|HB|ICG|TAPCELL|FILLER|DECAP)}

proc verdict {target pass detail} {
  puts [format "%s %-20s %s" [expr {$pass ? "PASS" : "FAIL"}] $target $detail]
  if {!$pass} { incr ::failures }
}
proc finish {} {
  puts [format "%s %-20s %d of the targets failed or could not be measured on %s" \
    [expr {$::failures ? "FAIL" : "PASS"}] check_final $::failures $::database]
  exit [expr {$::failures ? 1 : 0}]
}
proc overlaps {x0 y0 x1 y1 box} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1}]
}
proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

# Layers of a routed net's wires and vias that reach into a box. This OpenROAD has no shape
# iterator in Tcl, so the wire is decoded. A patch's offsets can't be read from Tcl either, so
# a patch is taken as one pitch around its point.
proc wire_layers_inside {wire x0 y0 x1 y1} {
  set found {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set width 0
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
      if {$rule ne "NULL"} { set width [expr {max($width, [$rule getWidth])}] }
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $previous] == 2} {
        set half [expr {$width / 2}]
        lassign $previous ax ay
        lassign $point bx by
        set box [list [expr {min($ax, $bx) - $half}] [expr {min($ay, $by) - $half}] [expr {max($ax, $bx) + $half}] [expr {max($ay, $by) + $half}]]
        if {[overlaps $x0 $y0 $x1 $y1 $box]} { dict set found [$layer getName] 1 }
      }
      set previous $point
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {[llength $previous] == 2} {
        set via_box [$via getBBox]
        lassign $previous px py
        set box [list [expr {$px + [$via_box xMin]}] [expr {$py + [$via_box yMin]}] [expr {$px + [$via_box xMax]}] [expr {$py + [$via_box yMax]}]]
        if {[overlaps $x0 $y0 $x1 $y1 $box]} { dict set found [$via getName] 1 }
      }
      set layer [$decoder getLayer]
      set width [$layer getWidth]
    } elseif {$op == $odb::dbWireDecoder_RECT && [llength $previous] == 2} {
      set pitch [$layer getPitch]
      lassign $previous px py
      if {[overlaps $x0 $y0 $x1 $y1 [list [expr {$px - $pitch}] [expr {$py - $pitch}] [expr {$px + $pitch}] [expr {$py + $pitch}]]]} {
        dict set found [$layer getName] 1
      }
    }
  }
  return [dict keys $found]
}

if {![file exists $database]} {
  verdict database 0 "$database does not exist"
  finish
}

# DATABASE AND CORNERS
foreach corner {slow fast} {
  if {![file exists $lane_views/pim_lane_$corner.lib]} {
    verdict lane_views 0 "$lane_views/pim_lane_$corner.lib does not exist"
    finish
  }
}
read_top_corners $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pim_lane"} continue
  regexp {(\d+)\D*$} [$inst getName] -> index
  dict set lanes $index $inst
}
if {[dict size $lanes] != 8} {
  verdict lanes 0 "[dict size $lanes] instances of pim_lane, 8 expected"
  finish
}

# KEEP-OUT
set keepout {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {abs([$box getDX] - 40 * $dbu) <= 10 && abs([$box getDY] - 60 * $dbu) <= 10} { set keepout $box }
}
if {$keepout eq ""} {
  verdict keepout 0 "no hard placement blockage of 40 x 60 um"
  finish
}
set kx0 [$keepout xMin]
set ky0 [$keepout yMin]
set kx1 [$keepout xMax]
set ky1 [$keepout yMax]

# Supply straps and their vias may cross only on M8 and M9.
set inside [dict create]
set routed_nets 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set level [[$via getBottomLayer] getRoutingLevel]
        set name [$via getName]
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
        set name [[$box getTechLayer] getName]
      }
      if {$level <= 7 && [overlaps $kx0 $ky0 $kx1 $ky1 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        dict lappend inside $name [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  foreach name [wire_layers_inside $wire $kx0 $ky0 $kx1 $ky1] {
    dict lappend inside $name [$net getName]
  }
}
set summary [lmap name [lsort [dict keys $inside]] {
  set nets [lsort -unique [dict get $inside $name]]
  format "%s (%d nets, %s)" $name [llength $nets] [lindex $nets 0]
}]
verdict keepout_routing [expr {[dict size $inside] == 0}] \
  "M1 to M7 wires and vias inside ([um $kx0] [um $ky0]) to ([um $kx1] [um $ky1]), $routed_nets routed signal nets: [expr {[dict size $inside] ? [join $summary {, }] : {none}}]"

# Every lane stands clear of the keep-out on all sides.
set nearest ""
set nearest_gap inf
foreach index [lsort -integer [dict keys $lanes]] {
  set box [[dict get $lanes $index] getBBox]
  set gap_x [expr {max($kx0 - [$box xMax], [$box xMin] - $kx1)}]
  set gap_y [expr {max($ky0 - [$box yMax], [$box yMin] - $ky1)}]
  set gap [expr {max($gap_x, $gap_y)}]
  if {$gap < $nearest_gap} {
    set nearest_gap $gap
    set nearest [[dict get $lanes $index] getName]
  }
}
verdict keepout_clearance [expr {$nearest_gap >= $clearance_um * $dbu}] \
  "nearest lane $nearest at [um $nearest_gap] um ($clearance_um at least)"

# CHANNELS
# The channels between lane columns, over the height of each lane row, hold only buffers and
# clock cells.
set regions {}
foreach row {{0 1 2 3} {4 5 6 7}} {
  set boxes [lsort -integer -index 0 [lmap index $row {
    set box [[dict get $lanes $index] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes [expr {$i - 1}]] ax0 ay0 ax1 ay1
    lassign [lindex $boxes $i] bx0 by0 bx1 by1
    lappend regions [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
  }
}
set channel_cells 0
set intruders [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region $regions {
    lassign $region rx0 ry0 rx1 ry1
    if {$x <= $rx0 || $x >= $rx1 || $y <= $ry0 || $y >= $ry1} continue
    incr channel_cells
    set master [[$inst getMaster] getName]
    if {![regexp $channel_masters $master]} { dict lappend intruders $master [$inst getName] }
  }
}
set listed [lmap entry [lsort -integer -decreasing -index 1 [lmap master [dict keys $intruders] { list $master [llength [dict get $intruders $master]] }]] { join $entry " " }]
set count [tcl::mathop::+ 0 {*}[lmap master [dict keys $intruders] { llength [dict get $intruders $master] }]]
verdict channel_cells [expr {[llength $regions] == 6 && $count == 0}] \
  "[llength $regions] channels hold $channel_cells cells, $count of them not buffers or clock cells[expr {$count ? ": [join [lrange $listed 0 5] {, }]" : ""}]"

# SLVT SHARE
# The top's own cells, without the lanes and without fill, decap and taps.
set vt_counts [dict create SL 0 L 0 R 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  if {[string match ENDCAP* [$master getType]]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  } else {
    lappend unknown [$master getName]
  }
}
set cells [tcl::mathop::+ {*}[dict values $vt_counts]]
if {$cells == 0 || [llength $unknown] > 0} {
  verdict slvt_share 0 "can't tell the threshold voltage of [llength $unknown] cells ([lrange [lsort -unique $unknown] 0 4]) among $cells counted"
} else {
  set share [expr {100.0 * [dict get $vt_counts SL] / $cells}]
  verdict slvt_share [expr {$share <= $slvt_limit}] [format "%.1f%% SLVT of %d cells (at most %.0f%%), LVT %d, RVT %d" \
    $share $cells $slvt_limit [dict get $vt_counts L] [dict get $vt_counts R]]
}

# PARASITICS
# The constraints are read first with an ideal clock, so that the clock exists when it is
# propagated. Corner files (final_slow.spef, final_fast.spef) go to their corners, and a single
# final SPEF goes to both.
set_top_rc
read_top_constraints
set spef_dir [file dirname $database]
set spef_files [lsort [glob -nocomplain -directory $spef_dir final*.spef]]
set spef [dict create]
foreach corner {slow fast} {
  if {[file exists $spef_dir/final_$corner.spef]} { dict set spef $corner $spef_dir/final_$corner.spef }
}
if {[dict size $spef] == 0 && [llength $spef_files] == 1} {
  dict set spef slow [lindex $spef_files 0]
  dict set spef fast [lindex $spef_files 0]
}
if {[dict size $spef] == 2} {
  dict for {corner file} $spef { read_spef -corner $corner $file }
  read_constraints_after_tree none
  set parasitics "RC from [join [lsort -unique [lmap file [dict values $spef] {file tail $file}]] { and }]"
} elseif {[llength $spef_files] > 0} {
  verdict parasitics 0 "can't assign [lmap file $spef_files {file tail $file}] to the slow and fast corners"
  finish
} else {
  read_constraints_after_tree placement
  set parasitics "RC estimated from placement, no final SPEF"
}

# CLOCK AT THE LANE BOUNDARY
# A cell without a Liberty view would leave its part of the tree untimed.
set untimed {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[[[ord::get_db] findMaster $master] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  if {[llength [get_lib_cells -quiet */$master]] == 0} { lappend untimed $master }
}
if {[llength $untimed] > 0} {
  verdict liberty 0 "[llength $untimed] masters have no Liberty view: [lrange $untimed 0 4]"
}

# Each lane's clk pin plus its insertion, against the mean arrival at the top's registers
set insertion [lane_insertion]
foreach corner {slow fast} label {SS FF} {
  set target lane_clock_[string tolower $label]
  set mean [mean_clock_arrival clk $corner]
  set offsets {}
  set missing {}
  set worst 0.0
  foreach index [lsort -integer [dict keys $lanes]] {
    set name [[dict get $lanes $index] getName]
    if {[catch {clock_pin_arrival [get_pins $name/clk] $corner} arrival]} {
      lappend missing $name
      continue
    }
    set offset [expr {$arrival + [dict get $insertion $corner] - $mean}]
    lappend offsets [format "%+.1f" $offset]
    if {abs($offset) > abs($worst)} { set worst $offset }
  }
  set text [format "top registers %.1f ps, lane insertion %.1f ps, clk pin plus insertion against the registers, lanes 0 to 7: %s ps (%.0f allowed), %s" \
    $mean [dict get $insertion $corner] [join $offsets { }] $boundary_tolerance $parasitics]
  if {[llength $missing] > 0} {
    append text ", no propagated clock at [join $missing { }]"
  }
  verdict $target [expr {[llength $missing] == 0 && $mean > 0 && abs($worst) <= $boundary_tolerance}] $text
}

finish
