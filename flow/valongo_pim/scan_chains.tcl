source [file join [file dirname [info script]] session.tcl]
read_db $build/3_1_global_place.odb
early_lane_views
read_slow_corner
read_constraints
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}
# Order flops from a start point, always taking the nearest one left.
proc nearest_order {flops start} {
  set left {}
  foreach inst $flops { lappend left [list $inst {*}[centre $inst]] }
  set order {}
  lassign $start x y
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set i 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $i
      }
      incr i
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# Stitch a head port through flops. The tail returned is the net that the last flop drives.
proc stitch {head_port flops} {
  set net [port_net $head_port]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [pin_net $inst QN]
  }
  return $net
}

# Drive an output port from a net through a new buffer, removing the tie that held the port low.
proc drive_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  if {$port_net eq $net} return
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "$port also drives [[$iterm getInst] getName]"
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  # The buffer's name keeps no bracket: a SPEF reader did not find scan_out[8]_scan_buffer or its nets.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
    "[regsub -all {[][]} $port _]scan_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [expr {max([$pin yMin], 540)}]
  $buffer setPlacementStatus PLACED
}

# The net on an instance's output pin, made if the pin is open.
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# SCAN CELLS BY CLOCK
set core {}
set fabric {}
foreach cell [all_registers -clock clk -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend core $inst }
}
foreach cell [all_registers -clock hclk -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend fabric $inst }
}
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pim_lane"} continue
  regexp {(\d+)\D*$} [$inst getName] -> index
  dict set lanes $index $inst
}

# SCAN ENABLE
foreach inst [concat $core $fabric] { [$inst findITerm SE] connect [port_net scan_en] }

# CORE CHAINS
# The core flops are cut into eight equal shares along a serpentine through the die, and each share goes to
# the nearest free lane. A chain runs from its scan_in pin through its share to the lane, then to scan_out.
set rows 16
set die [$block getDieArea]
set row_height [expr {[$die dy] / $rows}]
set keyed {}
foreach inst $core {
  lassign [centre $inst] x y
  set row [expr {min($rows - 1, $y / $row_height)}]
  set along [expr {$row % 2 ? [$die xMax] - $x : $x}]
  lappend keyed [list $inst [expr {$row * [$die dx] + $along}]]
}
set ordered [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]

# Every clock gate drives its own subtree, and the subtrees' arrivals differ by tens of picoseconds.
# A chain that hops between the entries of the merge FIFO at every flop needed a hold buffer on most
# hops, so the order keeps each gate's flops together. Gates follow each other by their first flop
# along the serpentine, and the flops of one gate keep the serpentine order.
set domain_flops [dict create]
foreach inst $ordered {
  dict lappend domain_flops [[[$inst findITerm CLK] getNet] getName] $inst
}
set ordered [concat {*}[dict values $domain_flops]]
puts "[dict size $domain_flops] clock domains among [llength $ordered] core flops"
set share [expr {([llength $ordered] + 7) / 8}]
set free [dict keys $lanes]
for {set part 0} {$part < 8} {incr part} {
  set flops [lrange $ordered [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]
  set sx 0.0
  set sy 0.0
  foreach inst $flops {
    lassign [centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [expr {max(1, [llength $flops])}]
  set best_distance inf
  foreach index $free {
    lassign [centre [dict get $lanes $index]] x y
    set distance [expr {abs($x - $sx / $count) + abs($y - $sy / $count)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set chain $index
    }
  }
  set free [lsearch -all -inline -not $free $chain]
  set lane [dict get $lanes $chain]
  set head [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set start [list [$head xMin] [$head yMin]]
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set flops {}
  dict for {domain members} $groups {
    set members [nearest_order $members $start]
    lappend flops {*}$members
    set start [centre [lindex $members end]]
  }
  set tail [stitch "scan_in\[$chain\]" $flops]
  [$lane findITerm scan_in] disconnect
  [$lane findITerm scan_in] connect $tail
  drive_port "scan_out\[$chain\]" [pin_net $lane scan_out]
  puts "chain $chain: [llength $flops] top flops in [dict size $groups] clock domains, then [$lane getName]"
}

# FABRIC CHAIN
set head [[lindex [[$block findBTerm {scan_in[8]}] getBPins] 0] getBBox]
set flops [nearest_order $fabric [list [$head xMin] [$head yMin]]]
set tail [stitch {scan_in[8]} $flops]
drive_port {scan_out[8]} $tail
puts "chain 8: [llength $flops] hclk flops"

write_db $build/3_2_scan_chains.odb
