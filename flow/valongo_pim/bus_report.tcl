set project [file normalize [file join [file dirname [info script]] .. ..]]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project/build/valongo_pim"}]
set database [expr {[info exists ::env(BUS_DB)] ? $::env(BUS_DB) : "$build/final.odb"}]
set_thread_count 1
set failures 0

proc fail {what detail} {
  puts "FAIL $what: $detail"
  incr ::failures
}
proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }
proc plain {name} { return [string map {\\ {}} $name] }
# A box in a lane master's coordinates, in the die's, for lanes placed R0 or MX.
proc lane_box {inst x0 y0 x1 y1} {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set flipped0 [expr {[$box getDY] - $y1}]
    set y1 [expr {[$box getDY] - $y0}]
    set y0 $flipped0
  }
  return [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
}

if {![file exists $database]} {
  fail database "$database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "database $database"

# LANES
# The bus pins of a lane are its signal pins on the edge that faces the band.
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pim_lane"} { dict set lanes [$inst getName] $inst }
}
if {[dict size $lanes] != 8} { fail lanes "[dict size $lanes] lane instances, 8 expected" }
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach name [lsort -dictionary [dict keys $lanes]] {
  set inst [dict get $lanes $name]
  set box [$inst getBBox]
  set north [expr {[$box yMin] >= $die_middle}]
  set edge [expr {$north ? [$box yMin] : [$box yMax]}]
  set west inf
  set east -inf
  set layers [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {abs(($north ? [$pin yMin] : [$pin yMax]) - $edge) > $dbu} continue
    set west [expr {min($west, [$pin xMin])}]
    set east [expr {max($east, [$pin xMax])}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      dict incr layers [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
      break
    }
  }
  if {$west == inf} {
    fail lanes "$name has no signal pins on its band edge"
    continue
  }
  puts [format "lane %s %s box (%s %s) to (%s %s), band edge pins x %s to %s, %s" $name [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [um $west] [um $east] $layers]
}

# KEEP-OUT
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && abs([$box getDX] - 40 * $dbu) <= 10 && abs([$box getDY] - 60 * $dbu) <= 10} { set keepout $box }
}
set die [$block getDieArea]
if {$keepout eq ""} {
  fail keepout "no hard placement blockage of 40 x 60 um"
} else {
  puts "die (0 0) to ([um [$die xMax]] [um [$die yMax]]), keep-out ([um [$keepout xMin]] [um [$keepout yMin]]) to\
    ([um [$keepout xMax]] [um [$keepout yMax]])"
}

# STATIONS
# Flops only (clock gates left out), found by the instance name prefix of each register group.
set groups {
  north_input     u_channel_if.beat_data[
  dispatch_fifo   u_dispatch_fifo.g_entry[
  root_station    u_root_station.
  column_0        g_column[0].u_station.
  column_1        g_column[1].u_station.
  column_2        g_column[2].u_station.
  column_3        g_column[3].u_station.
  drain_0         g_drain[0].u_drain_station.
  drain_1         g_drain[1].u_drain_station.
  drain_2         g_drain[2].u_drain_station.
  drain_3         g_drain[3].u_drain_station.
  merge_entries   u_merge_fifo.g_entry[
  merge_output    u_merge_fifo.out_
  write_skid      u_wr_skid.
  sequencer       u_sequencer.
}
set flops [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] findMTerm D] eq "NULL"} continue
  set name [plain [$inst getName]]
  foreach {group prefix} $groups {
    if {[string first $prefix $name] == 0} { dict lappend flops $group $inst }
  }
}
foreach {group prefix} $groups {
  if {![dict exists $flops $group]} {
    fail station "$group ($prefix*) has no flops"
    continue
  }
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  set sum_x 0.0
  set sum_y 0.0
  set fields [dict create]
  foreach inst [dict get $flops $group] {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    regsub {(\[[0-9]+\])?\$.*$} [plain [$inst getName]] {} field
    dict incr fields [lindex [split $field .] end]
  }
  set count [llength [dict get $flops $group]]
  puts [format "station %-14s flops %5d box (%s %s) to (%s %s) centre (%s %s) fields %s" $group $count \
    [um $x0] [um $y0] [um $x1] [um $y1] [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]] $fields]
}

# ROUTED LENGTH
# Centre-line length of every wire segment of a net, by layer, in database units.
set lengths [dict create]
proc net_layers {net} {
  global lengths
  set name [$net getName]
  if {[dict exists $lengths $name]} { return [dict get $lengths $name] }
  set wire [$net getWire]
  set layers [dict create]
  if {$wire eq "NULL"} {
    dict set lengths $name unrouted
    return unrouted
  }
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $segment]} {
      set shape [$segment cget -shape]
      if {[$shape isVia]} continue
      dict incr layers [[$shape getTechLayer] getName] [$shape getLength]
    }
  }
  if {![dict size $layers]} { set layers unrouted }
  dict set lengths $name $layers
  return $layers
}
proc net_length {net} {
  set total 0
  set layers [net_layers $net]
  if {$layers eq "unrouted"} { return 0 }
  dict for {layer length} $layers { incr total $length }
  return $total
}

# Sums a set of nets by layer and names the longest, failing on any net without routing.
proc layer_summary {what nets} {
  set sums [dict create]
  set unrouted {}
  set longest ""
  set longest_length -1
  foreach net $nets {
    set layers [net_layers $net]
    if {$layers eq "unrouted"} {
      lappend unrouted [$net getName]
      continue
    }
    dict for {layer length} $layers { dict incr sums $layer $length }
    set length [net_length $net]
    if {$length > $longest_length} {
      set longest_length $length
      set longest [$net getName]
    }
  }
  if {[llength $unrouted]} { fail $what "[llength $unrouted] nets without routed wires [lrange $unrouted 0 2]" }
  set text {}
  set total 0
  foreach layer [lsort -dictionary [dict keys $sums]] {
    lappend text "$layer [um [dict get $sums $layer]]"
    incr total [dict get $sums $layer]
  }
  if {$longest eq ""} { return "no routed nets" }
  return "[join $text {, }], total [um $total] um, longest net [plain $longest] [um $longest_length] um"
}

# ROUTES BETWEEN STATIONS
# A route is followed from the start nets through buffers and inverters, or through any gate where the
# route has a select, to the D pins of the end group or to lane bus pins. Every net on the way to an
# end is counted with all its branches, so a net common to two routes counts in both.
proc follow {net ends through depth} {
  global visited reached
  set name [$net getName]
  if {[dict exists $visited $name]} { return [dict get $visited $name] }
  dict set visited $name 0
  set found 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {$ends ne "lanes" || ![regexp {^(bcast|op)_} [[$iterm getMTerm] getName]]} continue
      dict incr reached [$inst getName]
      set found 1
    } elseif {[$master isSequential]} {
      if {$ends eq "lanes" || [string first $ends [plain [$inst getName]]] != 0} continue
      if {[[$iterm getMTerm] getName] ni {D}} continue
      dict incr reached $ends
      set found 1
    } elseif {$through eq "buffers" && [regexp {^(BUF|INV|HB)} [$master getName]] && $depth < 12 ||
              $through eq "logic" && $depth < 6} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          if {[follow [$output getNet] $ends $through [expr {$depth + 1}]]} { set found 1 }
        }
      }
    }
  }
  dict set visited $name $found
  return $found
}
proc route {what start_nets ends {through buffers}} {
  global visited reached
  set visited [dict create]
  set reached [dict create]
  foreach net $start_nets { follow $net $ends $through 0 }
  set nets {}
  dict for {name found} $visited {
    if {$found} { lappend nets [$::block findNet $name] }
  }
  if {![llength $nets]} {
    fail $what "no net reaches the ends ($ends)"
    return
  }
  set ends_text [join [lmap {name count} [lsort -stride 2 -dictionary $reached] {list $name $count}] {, }]
  puts "route $what nets [llength $nets] ends $ends_text: [layer_summary $what $nets]"
}
proc flop_nets {group} {
  set nets {}
  if {![dict exists $::flops $group]} { return {} }
  foreach inst [dict get $::flops $group] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  return $nets
}

route north_input_to_dispatch_fifo [flop_nets north_input] {u_dispatch_fifo.g_entry[}
for {set column 0} {$column < 4} {incr column} {
  route root_to_column_$column [flop_nets root_station] "g_column\[$column\].u_station."
}
for {set column 0} {$column < 4} {incr column} {
  route column_${column}_to_lanes [flop_nets column_$column] lanes
}
for {set column 0} {$column < 4} {incr column} {
  set drain_nets {}
  foreach lane [list u_lane$column u_lane[expr {$column + 4}]] {
    if {![dict exists $lanes $lane]} continue
    foreach iterm [[dict get $lanes $lane] getITerms] {
      if {[$iterm isOutputSignal] && [string match drain_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend drain_nets [$iterm getNet]
      }
    }
  }
  route lanes_to_drain_$column $drain_nets "g_drain\[$column\].u_drain_station." logic
}
for {set column 0} {$column < 4} {incr column} {
  route drain_${column}_to_merge_fifo [flop_nets drain_$column] {u_merge_fifo.g_entry[}
}

# COLUMN 0 CROSSING
# One repeater per crossing net, stacked in the channel west of lanes 1 and 5 in a north and a south
# group. The pitch is the step in y between the occupied placement rows of one group.
set repeaters {}
foreach inst [$block getInsts] {
  if {[string match column_0_crossing_* [$inst getName]]} { lappend repeaters $inst }
}
if {![llength $repeaters]} {
  fail crossing "no instances named column_0_crossing_*"
} else {
  set rows [dict create north {} south {}]
  set x0 inf
  set x1 -inf
  foreach inst $repeaters {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend rows [expr {$y >= $die_middle ? "north" : "south"}] $y
  }
  puts "crossing repeaters [llength $repeaters] x [um $x0] to [um $x1] um"
  foreach row {north south} {
    set all [dict get $rows $row]
    set ys [lsort -integer -unique $all]
    if {[llength $ys] < 2} {
      fail crossing "[llength $all] repeaters in the $row group"
      continue
    }
    set steps {}
    for {set i 1} {$i < [llength $ys]} {incr i} { lappend steps [expr {[lindex $ys $i] - [lindex $ys [expr {$i - 1}]]}] }
    set steps [lsort -integer $steps]
    set mean [expr {([lindex $ys end] - [lindex $ys 0]) / double([llength $steps])}]
    puts "crossing $row group [llength $all] repeaters in [llength $ys] rows, centre y [um [lindex $ys 0]] to\
      [um [lindex $ys end]] um, row pitch [um [lindex $steps 0]] to [um [lindex $steps end]] um, mean [um $mean] um"
  }

  # Distance in x plus y from each repeater to its driver and to its farthest load.
  set before {}
  set after {}
  foreach inst $repeaters {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set farthest -1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] eq $inst} continue
        set other_box [[$other getInst] getBBox]
        if {[[[$other getInst] getMaster] isBlock]} { set other_box [$other getBBox] }
        set distance [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) + abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y)}]
        if {[$iterm isOutputSignal] && [$other isInputSignal]} {
          set farthest [expr {max($farthest, $distance)}]
        } elseif {![$iterm isOutputSignal] && [$other isOutputSignal]} {
          lappend before $distance
        }
      }
    }
    if {$farthest >= 0} { lappend after $farthest }
  }
  foreach {what distances} [list driver_to_repeater $before repeater_to_load $after] {
    if {[llength $distances] != [llength $repeaters]} {
      fail crossing "$what found for [llength $distances] of [llength $repeaters] repeaters"
      continue
    }
    set distances [lsort -integer $distances]
    set mean [expr {[tcl::mathop::+ {*}$distances] / double([llength $distances])}]
    puts "crossing $what distance [um [lindex $distances 0]] to [um [lindex $distances end]] um, mean [um $mean] um"
  }

  set inputs {}
  set outputs {}
  foreach inst $repeaters {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      if {[$iterm isOutputSignal]} {
        lappend outputs [$iterm getNet]
      } else {
        lappend inputs [$iterm getNet]
      }
    }
  }
  set inputs [lsort -unique $inputs]
  set outputs [lsort -unique $outputs]
  puts "crossing input nets [llength $inputs]: [layer_summary crossing_inputs $inputs]"
  puts "crossing output nets [llength $outputs]: [layer_summary crossing_outputs $outputs]"

  # Wire of the crossing nets that lies over a lane, by lane and layer. On the lane's own layers it may
  # only use the edge strips that the abstract leaves unobstructed, and enter the obstruction only where
  # it meets a pin of its own net on that lane: the abstract's bloated obstruction runs to the lane's
  # edge over the lane's own edge pins, so a wire that reaches such a pin lies inside it by the pin's
  # depth (56 to 72 nm on the routed 1140d91 database, on all 23 wires that the report had flagged
  # since f8cdc40). The part of the wire inside the obstruction must lie within that pin's box.
  set blocked [dict create]
  dict for {lane inst} $lanes {
    set box [$inst getBBox]
    foreach obstruction [[$inst getMaster] getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
      set y0 [$obstruction yMin]
      set y1 [$obstruction yMax]
      if {[$inst getOrient] eq "MX"} {
        set y0 [expr {[$box getDY] - [$obstruction yMax]}]
        set y1 [expr {[$box getDY] - [$obstruction yMin]}]
      } elseif {[$inst getOrient] ne "R0"} {
        fail crossing "$lane is placed [$inst getOrient], only R0 and MX are read"
        continue
      }
      dict lappend blocked [$layer getName] [list $lane [expr {[$box xMin] + [$obstruction xMin]}] [expr {[$box yMin] + $y0}] \
        [expr {[$box xMin] + [$obstruction xMax]}] [expr {[$box yMin] + $y1}]]
    }
  }
  if {![dict size $blocked]} { fail crossing "the lane abstract has no routing obstructions" }
  set over [dict create]
  set inside [dict create]
  set pin_entries [dict create]
  foreach net [concat $inputs $outputs] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set walker [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set segment [odb::dbWirePathShape]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $segment]} {
        set shape [$segment cget -shape]
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        dict for {lane inst} $lanes {
          set box [$inst getBBox]
          set dx [expr {min([$shape xMax], [$box xMax]) - max([$shape xMin], [$box xMin])}]
          set dy [expr {min([$shape yMax], [$box yMax]) - max([$shape yMin], [$box yMin])}]
          if {$dx <= 0 || $dy <= 0} continue
          dict incr over "$lane $layer" [expr {max($dx, $dy) - min($dx, $dy)}]
        }
        if {![dict exists $blocked $layer]} continue
        foreach area [dict get $blocked $layer] {
          lassign $area lane x0 y0 x1 y1
          if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
            set cx0 [expr {max([$shape xMin], $x0)}]
            set cy0 [expr {max([$shape yMin], $y0)}]
            set cx1 [expr {min([$shape xMax], $x1)}]
            set cy1 [expr {min([$shape yMax], $y1)}]
            set at_pin 0
            foreach iterm [$net getITerms] {
              if {[[$iterm getInst] getName] ne $lane} continue
              foreach mpin [[$iterm getMTerm] getMPins] {
                foreach pin_box [$mpin getGeometry] {
                  if {[$pin_box getTechLayer] eq "NULL" || [[$pin_box getTechLayer] getName] ne $layer} continue
                  lassign [lane_box [dict get $lanes $lane] [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] px0 py0 px1 py1
                  if {$cx0 >= $px0 && $cy0 >= $py0 && $cx1 <= $px1 && $cy1 <= $py1} { set at_pin 1 }
                }
              }
            }
            if {$at_pin} {
              dict set pin_entries "[plain [$net getName]] $layer $lane" 1
            } else {
              dict set inside "[plain [$net getName]] $layer $lane" 1
            }
          }
        }
      }
    }
  }
  set text [lmap key [lsort -dictionary [dict keys $over]] {list $key [um [dict get $over $key]]}]
  puts "crossing wire over lanes (um): [join $text {, }]"
  puts "crossing [dict size $pin_entries] wires enter a lane's obstruction only within a pin of their own net on that lane"
  if {[dict size $inside]} {
    fail crossing "[dict size $inside] crossing wires inside a lane's obstruction away from their own pins [lrange [dict keys $inside] 0 2]"
  } else {
    puts "crossing no wire inside a lane's obstruction away from its own pins on [lsort -dictionary [dict keys $blocked]]"
  }
}

# FEEDTHROUGH
# No top cell may sit over a lane, fillers and tap cells included.
set over_lane {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict for {lane lane_inst} $lanes {
    set lane_box [$lane_inst getBBox]
    if {[$box xMax] > [$lane_box xMin] && [$box xMin] < [$lane_box xMax] && [$box yMax] > [$lane_box yMin] && [$box yMin] < [$lane_box yMax]} {
      lappend over_lane "[plain [$inst getName]]@$lane"
    }
  }
}
if {[llength $over_lane]} {
  fail feedthrough "[llength $over_lane] top cells over a lane [lrange $over_lane 0 4]"
} else {
  puts "feedthrough no top cell over any of the [dict size $lanes] lanes"
}

puts "$failures checks failed"
exit [expr {$failures ? 1 : 0}]
