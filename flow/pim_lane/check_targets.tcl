source [file join [file dirname [info script]] settings.tcl]

# TARGETS
# Utilization counts cells, taps and memories over the core. The lane is sized at 54% from
# synthesis, and placement buffers add about two points.
set utilization_target 54.0
set utilization_tolerance 4.0
# The bus pin group must fit the 28.7 um left clear beside the keep-out at lanes 1 and 5.
set bus_window_limit 28.7
set highest_layer M5

set db_file [expr {[info exists ::env(LANE_DB)] ? $::env(LANE_DB) : "$build_dir/3_place.odb"}]
if {![file exists $db_file]} {
  puts "FAIL database: $db_file is missing"
  exit 1
}
read_db $db_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc verdict {ok name text} {
  global failures
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

# UTILIZATION
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
  [format "%.1f%% of %.1f um2 core (target %.0f +/- %.0f)" $utilization $core_area $utilization_target $utilization_tolerance]

# PIN SIDES
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set side_problems {}
set bus_count 0
set bus_left 1e9
set bus_right -1e9
lassign [bus_pin_window] window_left window_right
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [pin_side $bterm]
  if {$side in {east west}} {
    lappend side_problems "$name on the $side edge"
    continue
  }
  set bus 0
  foreach pattern $bus_pin_patterns {
    if {[string match $pattern $name]} { set bus 1 }
  }
  if {$bus} {
    incr bus_count
    set box [$bterm getBBox]
    set center [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set bus_left [expr {min($bus_left, $center)}]
    set bus_right [expr {max($bus_right, $center)}]
    if {$side ne "south" || $center < $window_left || $center > $window_right} {
      lappend side_problems "$name at $side outside the bus window"
    }
  } elseif {$side ne "north"} {
    lappend side_problems "$name on the $side edge, not north"
  }
}
verdict [expr {[llength $side_problems] == 0}] pin_sides \
  [expr {[llength $side_problems] ? "[llength $side_problems] pins misplaced: [lrange $side_problems 0 4]" : "none east or west, control and scan pins north"}]
set window_width [expr {$window_right - $window_left}]
set window_ok [expr {$window_width <= $bus_window_limit && $window_left >= [um [$die dx]] / 2.0 && $bus_count > 0}]
verdict $window_ok bus_window [format "%d bus pin centres from x = %.3f to %.3f um on the south edge, window %.3f to %.3f (%.2f um, limit %.1f) in the east half" \
  $bus_count $bus_left $bus_right $window_left $window_right $window_width $bus_window_limit]

# MACRO ORIENTATION
# The signal pins of every memory must face the middle of the core.
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
set macro_problems {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr count
  }
  set pins_at [expr {$sum / $count}]
  if {($pins_at - $center) * ($core_middle - $center) <= 0} {
    lappend macro_problems "[$inst getName] ([$inst getOrient]) has its pins away from the logic"
  }
}
if {$macro_count == 0} {
  lappend macro_problems "no memories found"
}
verdict [expr {[llength $macro_problems] == 0}] macro_orientation \
  [expr {[llength $macro_problems] ? [join $macro_problems {; }] : "$macro_count memories with pins toward the logic"}]

# SCAN CHAIN
# Follow scan_in through buffers and each flop's QN to the next SI, until scan_out.
proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# The next stage from a net: a flop's SI or the scan_out port, searched through the buffer
# trees that repair puts on the QN nets.
proc next_stage {net out_port} {
  set front [list $net]
  set seen {}
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[lsearch -exact [$net getBTerms] $out_port] >= 0} {
      return port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

set chain {}
set chain_problem ""
set in_port [$block findBTerm scan_in]
set out_port [$block findBTerm scan_out]
if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
  set chain_problem "scan ports missing or open"
} else {
  set net [$in_port getNet]
  set visited {}
  while {1} {
    set stage [next_stage $net $out_port]
    if {$stage eq "port"} break
    if {$stage eq ""} {
      set chain_problem "chain breaks after [llength $chain] flops at [$net getName]"
      break
    }
    if {[dict exists $visited [$stage getName]]} {
      set chain_problem "loop at [$stage getName]"
      break
    }
    dict set visited [$stage getName] 1
    lappend chain $stage
    set net [[$stage findITerm QN] getNet]
    if {$net eq "NULL"} {
      set chain_problem "[$stage getName] has no QN net"
      break
    }
  }
}
set flops {}
set plain {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lappend flops $inst
    if {![string match SDF* [[$inst getMaster] getName]]} {
      lappend plain [$inst getName]
    }
  }
}
set chain_ok [expr {$chain_problem eq "" && [llength $chain] == [llength $flops] && [llength $plain] == 0}]
verdict $chain_ok scan_chain [format "one chain of %d flops from scan_in to scan_out, %d flops in the lane, %d not scan flops%s" \
  [llength $chain] [llength $flops] [llength $plain] [expr {$chain_problem eq "" ? "" : ", $chain_problem"}]]

# LAYERS
set limit [[$tech findLayer $highest_layer] getRoutingLevel]
set layer_problems {}
foreach setting [list $top_signal_layer $top_supply_layer] {
  if {[[$tech findLayer $setting] getRoutingLevel] > $limit} {
    lappend layer_problems "flow setting $setting"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        set layer [$via getTopLayer]
      }
      if {[$layer getRoutingLevel] > $limit} {
        lappend layer_problems "supply [$net getName] on [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        set via [$box getBlockVia]
        set layer [expr {$via eq "NULL" ? [[$box getTechVia] getTopLayer] : [$via getTopLayer]}]
      }
      if {[$layer getRoutingLevel] > $limit} {
        lappend layer_problems "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
verdict [expr {[llength $layer_problems] == 0}] layers \
  [expr {[llength $layer_problems] ? "[llength $layer_problems] above $highest_layer: [lrange [lsort -unique $layer_problems] 0 4]" : "settings, supply and pins at $highest_layer or below"}]

if {$failures > 0} {
  puts "FAIL check_targets: $failures targets missed on $db_file"
  exit 1
}
puts "PASS check_targets: every target met on $db_file"
