# PROCEDURES OF THE TRIM AND SLEW STAGES ON THE ROUTED DATABASE
# Sourced after session.tcl, stage_report.tcl and route_lib.tcl.

# Names are compared without the escapes that the database's names carry.
proc plain {name} { return [string map {\\ {}} $name] }
proc db_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [plain $name]] }
  # A bus bit of the top's own wiring (column_data[1148], into a lane) is stored with escaped brackets.
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} [plain $name]]] }
  return $net
}
proc db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}
# A name as the timer reports it: a top cell's flattened name holds brackets that are part of it, a
# lane's bus pin (u_lane5/bcast_data[191]) a bit index, which the escaped form does not match.
proc sta_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} { set pin [get_pins -quiet $name] }
  return $pin
}
# The net of a pin or a top port as the timer reports it, or "". The timer gives no net of a port, so
# a port's net is found through the database.
proc sta_net {name} {
  set pin [sta_pin $name]
  if {[llength $pin] == 1} { return [get_nets -of_objects $pin] }
  set bterm [[ord::get_db_block] findBTerm [plain $name]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return "" }
  set net [get_nets -quiet [[$bterm getNet] getName]]
  if {[llength $net] != 1} { set net [get_nets -quiet [string map {[ \\[ ] \\]} [[$bterm getNet] getName]]] }
  if {[llength $net] != 1} { return "" }
  return $net
}

# Cells that keep their threshold voltage: the clock tree's and the synchronizers.
proc kept_vt {name} {
  return [expr {[regexp {^(clkbuf|clkload|delaybuf|clk_lane|clk_register|clk_gate)} $name] || [is_synchronizer $name]}]
}
# A cell's twin of the other threshold voltage ("" where there is none).
proc lvt_twin {cell} {
  if {![regexp {^(.+)_ASAP7_75t_R$} [get_property $cell ref_name] -> base]} { return "" }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_L] 0]
}
proc rvt_twin {cell} {
  if {![regexp {^(.+)_ASAP7_75t_L$} [get_property $cell ref_name] -> base]} { return "" }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_R] 0]
}
# Worst slack at a cell's output pins (hold: min) or at any of its pins (setup: max), in ps.
proc pin_room {cell side {outputs_only 1}} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {$outputs_only && [get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}
# Hold room of each cell of a dict name -> cell, the worse of both modes, read before any swap.
proc hold_rooms {cells} {
  set room [dict create]
  foreach mode {0 1} {
    scan_enable $mode
    dict for {name cell} $cells {
      set slack [pin_room $cell min]
      if {![dict exists $room $name] || $slack < [dict get $room $name]} { dict set room $name $slack }
    }
  }
  scan_enable 0
  return $room
}

# Pins over their slew limit at SS or FF in either mode, as a dict "pin" -> worst slack in ps. The
# sign-off's electrical check reads SS, TT and FF; TT lies between the two read here.
proc slew_over {label} {
  set pins [dict create]
  foreach mode {0 1} {
    scan_enable $mode
    foreach scene {slow fast} {
      sta::redirect_string_begin
      report_check_types -max_slew -violators -scene $scene
      set text [sta::redirect_string_end]
      foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
          if {![dict exists $pins $pin] || $slack < [dict get $pins $pin]} { dict set pins $pin $slack }
        } elseif {[regexp {VIOLATED} $line]} {
          puts "FAIL $label: an unread line in the slew report: $line"
          exit 1
        }
      }
    }
  }
  scan_enable 0
  return $pins
}
# The driving cells of the nets of some pins, as a dict name -> cell.
proc drivers_of {pin_names label} {
  set drivers [dict create]
  foreach name $pin_names {
    set net [sta_net $name]
    if {$net eq ""} {
      puts "FAIL $label: slew report pin $name not found"
      exit 1
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  return $drivers
}

# The cells of a path's data part, the capture register included; lanes, clock cells and
# synchronizers are left as they are.
proc path_cells {path} {
  set cells [dict create]
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} continue
    if {[get_property $cell ref_name] eq "pim_lane"} continue
    set name [get_full_name $cell]
    if {[kept_vt $name]} continue
    dict set cells $name $cell
  }
  return [dict values $cells]
}

# THRESHOLD-VOLTAGE TRIM
# Swaps change no wire, so they need no route and keep the extraction valid. Each returns a line a round.
# Setup: cells on paths under the margin at SS become LVT twins where their hold room in both modes is
# at least min_room.
proc setup_trim {margin min_room} {
  set lines {}
  for {set round 0} {$round < 4} {incr round} {
    set candidates [dict create]
    set endpoints 0
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
      incr endpoints
      foreach cell [path_cells $path] {
        if {[lvt_twin $cell] ne ""} { dict set candidates [get_full_name $cell] $cell }
      }
    }
    set room [hold_rooms $candidates]
    set done 0
    dict for {name cell} $candidates {
      if {[dict get $room $name] < $min_room} continue
      replace_cell $cell [lvt_twin $cell]
      incr done
    }
    lassign [figures] setup hold
    lappend lines [format "round %d: %d paths under %.0f ps, %d cells made LVT, setup %.1f ps, hold %.1f ps" \
      $round $endpoints $margin $done $setup $hold]
    if {$done == 0 || $setup >= $margin} break
  }
  return $lines
}

# Hold: cells on paths under the margin at SS or FF in either mode become RVT twins where their own
# worst setup slack is at least min_room.
proc hold_trim {margin min_room} {
  set lines {}
  for {set round 0} {$round < 4} {incr round} {
    set candidates [dict create]
    set endpoints 0
    foreach mode {0 1} {
      scan_enable $mode
      foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
        incr endpoints
        foreach cell [path_cells $path] {
          if {[rvt_twin $cell] ne ""} { dict set candidates [get_full_name $cell] $cell }
        }
      }
    }
    scan_enable 0
    set done 0
    dict for {name cell} $candidates {
      if {[pin_room $cell max 0] < $min_room} continue
      replace_cell $cell [rvt_twin $cell]
      incr done
    }
    lassign [figures] setup hold
    lappend lines [format "round %d: %d paths under %.0f ps, %d cells made RVT, setup %.1f ps, hold %.1f ps" \
      $round $endpoints $margin $done $setup $hold]
    if {$done == 0 || $hold >= $margin} break
  }
  return $lines
}

# GUIDE PATHS
# Gcells of a net's guides, projected on one plane, as a dict "i,j" -> 1.
proc guide_cells {net step} {
  set cells [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set i [expr {[$box xMin] / $step}]} {$i <= ([$box xMax] - 1) / $step} {incr i} {
      for {set j [expr {[$box yMin] / $step}]} {$j <= ([$box yMax] - 1) / $step} {incr j} {
        dict set cells "$i,$j" 1
      }
    }
  }
  return $cells
}
# The gcell of a pin, or the nearest gcell of the guides within two gcells, or "".
proc pin_cell {iterm cells step} {
  set box [$iterm getBBox]
  set i [expr {(([$box xMin] + [$box xMax]) / 2) / $step}]
  set j [expr {(([$box yMin] + [$box yMax]) / 2) / $step}]
  for {set r 0} {$r <= 2} {incr r} {
    for {set di -$r} {$di <= $r} {incr di} {
      for {set dj -$r} {$dj <= $r} {incr dj} {
        if {[dict exists $cells "[expr {$i + $di}],[expr {$j + $dj}]"]} { return "[expr {$i + $di}],[expr {$j + $dj}]" }
      }
    }
  }
  return ""
}
# Whether a point (DBU) lies in a placement row.
proc in_row {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} { return 1 }
  }
  return 0
}

# A repeater plan for a net over its slew limit, or {skip REASON}: the path through the net's guides
# from the driver to the farthest pin over the limit, the gcell nearest its middle that lies in a
# row, and the sinks whose guide path passes that gcell. Returns {plan chosen moved master length}.
proc split_plan {net over_pins step min_length} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[$net getSigType] eq "CLOCK"} { return {skip clock} }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm } elseif {[$iterm getIoType] eq "INPUT"} { lappend sinks $iterm }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} { return {skip port} }
  set cells [guide_cells $net $step]
  set source [pin_cell $driver $cells $step]
  if {$source eq ""} { return {skip off_guides} }
  set distance [dict create $source 0]
  set parent [dict create $source ""]
  set queue [list $source]
  for {set k 0} {$k < [llength $queue]} {incr k} {
    set cell [lindex $queue $k]
    lassign [split $cell ,] i j
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set next "[expr {$i + $di}],[expr {$j + $dj}]"
      if {![dict exists $cells $next] || [dict exists $distance $next]} continue
      dict set distance $next [expr {[dict get $distance $cell] + 1}]
      dict set parent $next $cell
      lappend queue $next
    }
  }
  set driver_name "[plain [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
  set far ""
  set far_distance -1
  set sink_cells [dict create]
  foreach iterm $sinks {
    set cell [pin_cell $iterm $cells $step]
    if {$cell eq "" || ![dict exists $distance $cell]} { return {skip off_guides} }
    dict set sink_cells $iterm $cell
    set pin_name "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {[lsearch -exact $over_pins $pin_name] < 0 && [lsearch -exact $over_pins $driver_name] < 0} continue
    if {[dict get $distance $cell] > $far_distance} {
      set far $iterm
      set far_distance [dict get $distance $cell]
    }
  }
  if {$far eq ""} { return {skip no_far_pin} }
  if {$far_distance * $step < $min_length} { return {skip short} }
  set path {}
  for {set cell [dict get $sink_cells $far]} {$cell ne ""} {set cell [dict get $parent $cell]} {
    set path [linsert $path 0 $cell]
  }
  set middle [expr {[llength $path] / 2}]
  set chosen ""
  for {set offset 0} {$offset <= $middle && $chosen eq ""} {incr offset} {
    foreach k [list [expr {$middle - $offset}] [expr {$middle + $offset}]] {
      if {$k < 1 || $k >= [llength $path]} continue
      lassign [split [lindex $path $k] ,] i j
      if {[in_row [expr {$i * $step + $step / 2}] [expr {$j * $step + $step / 2}]]} {
        set chosen [lindex $path $k]
        break
      }
    }
  }
  if {$chosen eq ""} { return {skip no_row_on_route} }
  set moved {}
  dict for {iterm cell} $sink_cells {
    for {} {$cell ne ""} {set cell [dict get $parent $cell]} {
      if {$cell eq $chosen} { lappend moved $iterm; break }
    }
  }
  set driver_master [[$driver getInst] getMaster]
  set master [expr {[string match BUF* [$driver_master getName]] ? [$driver_master getName] : "BUFx4f_ASAP7_75t_L"}]
  return [list plan $chosen $moved $master [expr {$far_distance * $step / double($dbu)}]]
}

# Nets taken off and routed again by the global router. route_lib.tcl's copy names no congestion
# report, and the router then wrote its report into the working folder under a garbled name (seen in
# the split stage and in the first run of this one); this copy names one. route_lib.tcl's copy goes
# with the split's next change.
proc route_again {nets} {
  global build
  global_route -start_incremental -congestion_iterations 10 -allow_congestion
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $build/reports/route_again_congestion.rpt
}
