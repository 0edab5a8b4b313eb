source [file join [file dirname [info script]] session.tcl]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_4_detail_place.odb"}]
set failures 0
proc verdict {target pass detail} {
  puts [format "%s %-20s %s" [expr {$pass ? "PASS" : "FAIL"}] $target $detail]
  if {!$pass} { incr ::failures }
}
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}
proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

if {![file exists $database]} {
  verdict database 0 "$database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]

# DIE
set ratio [expr {double($width) / $height}]
verdict die_ratio [expr {$ratio >= 1.1 && $ratio <= 1.3}] [format "%s x %s um, %.3f:1 (1.1 to 1.3)" [um $width] [um $height] $ratio]

# KEEP-OUT
# The hard placement blockage of 40 x 60 um, centred at a third of the width and at mid-height.
set keepout {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {abs([$box getDX] - 40 * $dbu) <= 10 && abs([$box getDY] - 60 * $dbu) <= 10} { set keepout $box }
}
if {$keepout eq ""} {
  verdict keepout_size 0 "no hard placement blockage of 40 x 60 um"
  exit 1
}
set kx0 [$keepout xMin]
set ky0 [$keepout yMin]
set kx1 [$keepout xMax]
set ky1 [$keepout yMax]
verdict keepout_size 1 "([um $kx0] [um $ky0]) to ([um $kx1] [um $ky1])"
set dx [expr {abs(($kx0 + $kx1) / 2.0 - $width / 3.0)}]
set dy [expr {abs(($ky0 + $ky1) / 2.0 - $height / 2.0)}]
verdict keepout_position [expr {$dx <= 0.5 * $dbu && $dy <= 0.5 * $dbu}] "centre off by [um $dx] um in x, [um $dy] um in y (0.5 allowed)"

set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} { lappend inside [$inst getName] }
}
verdict keepout_cells [expr {[llength $inside] == 0}] "[llength $inside] instances inside [lrange $inside 0 4]"

set unblocked {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      set covered 1
    }
  }
  if {!$covered} { lappend unblocked $name }
}
verdict keepout_blocked [expr {[llength $unblocked] == 0}] "routing blockages on M1 to M7, missing on: $unblocked"

set crossing {}
# Supply wires only: routed signal wires are held out of the keep-out by check_final.tcl.
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || ![overlaps $box $kx0 $ky0 $kx1 $ky1]} continue
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level >= 1 && $level <= 7} { dict incr crossing [[$box getTechLayer] getName] }
    }
  }
}
verdict keepout_wires [expr {[dict size $crossing] == 0}] "M1 to M7 shapes inside: $crossing"

# PINS
# Channel pins on the north edge, AHB-Lite and scan pins on the south edge, nothing east or west.
set misplaced {}
set counts [dict create north 0 south 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend misplaced "$name:none"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side other
  }
  if {[regexp {^(rd_|wr_|cmd_|clk$|rst_n$)} $name]} {
    set wanted north
  } elseif {[regexp {^(h|scan_)} $name]} {
    set wanted south
  } else {
    set wanted none
  }
  if {$side ne $wanted} { lappend misplaced "$name:$side" }
  if {$side ne "other"} { dict incr counts $side }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "north [dict get $counts north], south [dict get $counts south], misplaced [llength $misplaced] [lrange $misplaced 0 4]"

# LANES
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pim_lane"} continue
  regexp {(\d+)\D*$} [$inst getName] -> index
  dict set lanes $index $inst
}
verdict lane_count [expr {[dict size $lanes] == 8}] "[dict size $lanes] instances of pim_lane"

set wrong {}
dict for {index inst} $lanes {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set above [expr {[$box yMin] >= $height / 2}]
  if {$index < 4 && !($orient eq "R0" && $above) || $index >= 4 && !($orient eq "MX" && !$above)} {
    lappend wrong "[$inst getName]:$orient"
  }
  if {![$inst isFixed]} { lappend wrong "[$inst getName]:not_fixed" }
}
verdict lane_orientation [expr {[llength $wrong] == 0}] "lanes 0 to 3 R0 above the band, 4 to 7 MX below: [expr {[llength $wrong] ? $wrong : {all}}]"

set widest 0
set channels {}
foreach row {{0 1 2 3} {4 5 6 7}} {
  set boxes [lsort -integer -index 0 [lmap index $row {
    if {![dict exists $lanes $index]} continue
    set box [[dict get $lanes $index] getBBox]
    list [$box xMin] [$box xMax]
  }]]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set gap [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]
    lappend channels [um $gap]
    set widest [expr {max($widest, $gap)}]
  }
}
verdict channel_width [expr {[llength $channels] == 6 && $widest <= 12 * $dbu}] "channels $channels um (12 at most)"

# Bus pins are the lane's signal pins on the edge that faces the band.
set window_fail {}
set window_text {}
foreach index {1 5} {
  if {![dict exists $lanes $index]} {
    lappend window_fail "lane $index missing"
    continue
  }
  set inst [dict get $lanes $index]
  set box [$inst getBBox]
  set edge [expr {$index < 4 ? [$box yMin] : [$box yMax]}]
  set west inf
  set east -inf
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {abs(($index < 4 ? [$pin yMin] : [$pin yMax]) - $edge) > $dbu} continue
    set west [expr {min($west, [$pin xMin])}]
    set east [expr {max($east, [$pin xMax])}]
  }
  if {$west == inf} {
    lappend window_fail "lane $index has no pins on its band edge"
    continue
  }
  set clear [expr {$west >= $kx1 + 2 * $dbu || $east <= $kx0 - 2 * $dbu}]
  lappend window_text "lane $index [um $west] to [um $east]"
  if {!$clear} { lappend window_fail "lane $index" }
}
verdict pin_window [expr {[llength $window_fail] == 0}] "[join $window_text {, }] against keep-out plus 2 um, [um [expr {$kx0 - 2 * $dbu}]] to [um [expr {$kx1 + 2 * $dbu}]] $window_fail"

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI pins, buffers and inverters to its scan_out port.
proc scan_loads {net end {depth 0}} {
  set found {}
  if {$net eq [$end getNet]} { lappend found [list port $end {}] }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst QN]
    } elseif {$master eq "pim_lane" && $pin eq "scan_in"} {
      lappend found [list lane $inst scan_out]
    } elseif {[regexp {^(BUF|INV|HB)} $master] && $depth < 20} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[scan_loads $out $end [expr {$depth + 1}]] }
    }
  }
  return $found
}
set chain_fail {}
set chain_text {}
set visited [dict create]
set sizes {}
for {set chain 0} {$chain <= 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set end [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || $end eq "NULL"} {
    lappend chain_fail "chain $chain has no ports"
    continue
  }
  set net [$bterm getNet]
  set kind none
  set flops 0
  set through {}
  set steps 0
  while {$steps < 100000} {
    incr steps
    set next [scan_loads $net $end]
    if {[llength $next] != 1} {
      lappend chain_fail "chain $chain forks or stops at [$net getName] ([llength $next] scan loads)"
      break
    }
    lassign [lindex $next 0] kind inst pin
    if {$kind eq "port"} break
    if {$kind eq "flop"} {
      incr flops
      if {[dict exists $visited [$inst getName]]} { lappend chain_fail "chain $chain loops" ; break }
      dict set visited [$inst getName] $chain
      if {[is_synchronizer [$inst getName]]} { lappend chain_fail "[$inst getName] is a synchronizer" }
    }
    if {$kind eq "lane"} { lappend through [$inst getName] }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      lappend chain_fail "chain $chain stops at [$inst getName]"
      break
    }
  }
  if {$kind ne "port"} {
    lappend chain_fail "chain $chain does not reach scan_out\[$chain\]"
    continue
  }
  set expected [expr {$chain < 8 ? [list [[dict get $lanes $chain] getName]] : {}}]
  if {$through ne $expected} { lappend chain_fail "chain $chain passes lanes {$through}, expected {$expected}" }
  lappend chain_text "$chain:$flops"
  if {$chain < 8} { lappend sizes $flops }
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $visited [$inst getName]]} { incr unchained }
}
if {$unchained} { lappend chain_fail "$unchained scan flops in no chain" }
if {[llength $sizes] == 8 && [tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > [tcl::mathfunc::max {*}$sizes] / 20 + 1} {
  lappend chain_fail "core chains uneven"
}
verdict scan_chains [expr {[llength $chain_fail] == 0}] "flops per chain [join $chain_text { }] [lrange $chain_fail 0 3]"

# ROUTING LAYERS
# Signals up to M7 at the top and M5 in the lanes, supply straps up to M9.
set layer_fail {}
set top_signal [[$tech findLayer M7] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_signal} { lappend layer_fail "block top routing level [$block getMaxRoutingLayer]" }
set lane_master [[ord::get_db] findMaster pim_lane]
foreach mterm [$lane_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 5} { lappend layer_fail "lane pin [$mterm getName] above M5" }
    }
  }
}
foreach box [$lane_master getObstructions] {
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 5} { lappend layer_fail "lane obstruction on [[$box getTechLayer] getName]" }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] ni {POWER GROUND} && $level > $top_signal} { lappend layer_fail "pin [$bterm getName] on level $level" }
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
  }
}
foreach name {M8 M9} {
  if {![dict exists $supply_layers $name]} { lappend layer_fail "no supply straps on $name" }
}
verdict routing_layers [expr {[llength $layer_fail] == 0}] "signals M2 to M7, lanes to M5, supply on [lsort [dict keys $supply_layers]] [lrange $layer_fail 0 3]"

puts "$failures of the targets failed"
exit [expr {$failures ? 1 : 0}]
