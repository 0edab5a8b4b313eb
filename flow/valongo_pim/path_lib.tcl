# DIRECT REPEATER CHAINS FOR PATHS THAT RUN OFF THEIR WAY
# Sourced after session.tcl, stage_report.tcl, route_lib.tcl and trim_lib.tcl.
#
# A net's repeaters come from global route's repair and from the slew stages, which add and size cells
# along the tree that the net already has; no stage builds a tree again. On the fb5f97f release run,
# after the slew fix, the worst setup path (column 3's merged op_row[2] register into lanes 4 and 0,
# -45.2 ps at SS) ran through ten repeaters and about 780 um of wire, back east along the band and round
# the die's north strip, where a way round the keep-out and over the lanes is about 360 um. Here a path
# under the margin whose run of repeaters is at least min_saving um longer than the shortest way between
# the run's ends gets a chain of new repeaters along that way: its sinks move to the chain, and repeaters
# left without a load are removed. The way avoids the keep-out, which closes M1 to M7, and may cross a
# lane, which closes only M1 to M5 (its abstract), but puts no repeater inside a lane.

# The centre of a pin as the timer names it, in um, or "" (a pin the database does not find).
proc chain_pin_xy {name} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm [plain $name]]
    if {$bterm eq "NULL"} { return "" }
    set box [$bterm getBBox]
  } else {
    set inst [db_inst [plain [string range $name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} { return "" }
    set iterm [$inst findITerm [plain [string range $name [expr {$slash + 1}] end]]]
    if {$iterm eq "NULL"} { return "" }
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The database's object of a pin name: a dbITerm or a dbBTerm.
proc chain_db_pin {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} { return [$block findBTerm [plain $name]] }
  set inst [db_inst [plain [string range $name 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} { return "NULL" }
  return [$inst findITerm [plain [string range $name [expr {$slash + 1}] end]]]
}

# The floor as boxes in um: lanes (BLOCK instances) and the keep-out (placement blockages).
proc chain_floor {} {
  if {[info exists ::chain_floor_cache]} { return $::chain_floor_cache }
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set b [$inst getBBox]
    lappend lanes [list [expr {[$b xMin] / $dbu}] [expr {[$b yMin] / $dbu}] [expr {[$b xMax] / $dbu}] [expr {[$b yMax] / $dbu}]]
  }
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    lappend keepouts [list [expr {[$b xMin] / $dbu}] [expr {[$b yMin] / $dbu}] [expr {[$b xMax] / $dbu}] [expr {[$b yMax] / $dbu}]]
  }
  set die [$block getDieArea]
  set ::chain_floor_cache [list $lanes $keepouts [list 0.0 0.0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]]
  return $::chain_floor_cache
}

proc chain_inside {x y boxes {bloat 0.0}} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $bloat && $x <= $x1 + $bloat && $y >= $y0 - $bloat && $y <= $y1 + $bloat} { return 1 }
  }
  return 0
}

# The shortest way from one point to another on a grid of pitch um, round the keep-out (bloated by
# 3 um), with a cost over lanes (where no repeater can stand) and for each bend, as a list of points in um from start to end.
proc chain_way {from to pitch} {
  lassign [chain_floor] lanes keepouts die
  lassign $die dx0 dy0 dx1 dy1
  set nx [expr {int(($dx1 - $dx0) / $pitch) + 1}]
  set ny [expr {int(($dy1 - $dy0) / $pitch) + 1}]
  set cost_free 5
  set cost_lane 8
  set cost_bend 10
  lassign $from fx fy
  lassign $to tx ty
  set start [list [expr {min($nx - 1, max(0, round($fx / $pitch)))}] [expr {min($ny - 1, max(0, round($fy / $pitch)))}]]
  set goal [list [expr {min($nx - 1, max(0, round($tx / $pitch)))}] [expr {min($ny - 1, max(0, round($ty / $pitch)))}]]
  array set blocked {}
  array set step_cost {}
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      set x [expr {$i * $pitch}]
      set y [expr {$j * $pitch}]
      if {[chain_inside $x $y $keepouts 3.0]} { set blocked($i,$j) 1; continue }
      set step_cost($i,$j) [expr {[chain_inside $x $y $lanes 1.0] ? $cost_lane : $cost_free}]
    }
  }
  foreach point [list $start $goal] {
    lassign $point i j
    if {[info exists blocked($i,$j)]} { return "" }
  }
  set moves {{1 0} {-1 0} {0 1} {0 -1}}
  # bucket queue over integer costs; a state is i,j,direction
  array set best {}
  array set from_state {}
  array set buckets {}
  lassign $start si sj
  for {set d 0} {$d < 4} {incr d} {
    set best($si,$sj,$d) 0
    lappend buckets(0) [list $si $sj $d]
  }
  set cost 0
  set last_cost [expr {($nx + $ny) * ($cost_lane + $cost_bend) * 4}]
  set found ""
  while {$cost <= $last_cost && $found eq ""} {
    if {![info exists buckets($cost)]} { incr cost; continue }
    set bucket $buckets($cost)
    unset buckets($cost)
    foreach state $bucket {
      lassign $state i j d
      if {$best($i,$j,$d) < $cost} continue
      if {$i == [lindex $goal 0] && $j == [lindex $goal 1]} { set found $state; break }
      for {set e 0} {$e < 4} {incr e} {
        lassign [lindex $moves $e] di dj
        set ni [expr {$i + $di}]
        set nj [expr {$j + $dj}]
        if {$ni < 0 || $nj < 0 || $ni >= $nx || $nj >= $ny || [info exists blocked($ni,$nj)]} continue
        set next [expr {$cost + $step_cost($ni,$nj) + ($e == $d ? 0 : $cost_bend)}]
        if {[info exists best($ni,$nj,$e)] && $best($ni,$nj,$e) <= $next} continue
        set best($ni,$nj,$e) $next
        set from_state($ni,$nj,$e) $state
        lappend buckets($next) [list $ni $nj $e]
      }
    }
  }
  if {$found eq ""} { return "" }
  set way {}
  set state $found
  while {1} {
    lassign $state i j d
    set way [linsert $way 0 [list [expr {$i * $pitch}] [expr {$j * $pitch}]]]
    if {![info exists from_state($i,$j,$d)]} break
    set state $from_state($i,$j,$d)
  }
  # the true ends in place of their grid points
  lset way 0 $from
  lset way end $to
  return $way
}

proc chain_length {way} {
  set length 0.0
  for {set k 1} {$k < [llength $way]} {incr k} {
    lassign [lindex $way [expr {$k - 1}]] x0 y0
    lassign [lindex $way $k] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Repeater sites along a way: one at the start, then one every step um at the first point outside the
# lanes and the keep-out, and one at the end (moved back along the way out of a lane).
proc chain_sites {way step} {
  lassign [chain_floor] lanes keepouts die
  set sites [list [lindex $way 0]]
  set since 0.0
  set free_points {}
  for {set k 1} {$k < [llength $way]} {incr k} {
    lassign [lindex $way [expr {$k - 1}]] x0 y0
    lassign [lindex $way $k] x1 y1
    set since [expr {$since + abs($x1 - $x0) + abs($y1 - $y0)}]
    set free [expr {![chain_inside $x1 $y1 $lanes 1.0] && ![chain_inside $x1 $y1 $keepouts 3.0]}]
    if {$free} { lappend free_points [list $x1 $y1] }
    if {$k < [llength $way] - 1 && $since >= $step && $free} {
      lappend sites [list $x1 $y1]
      set since 0.0
    }
  }
  set end [lindex $way end]
  if {[chain_inside {*}$end $lanes 1.0] || [chain_inside {*}$end $keepouts 3.0]} {
    if {[llength $free_points]} { set end [lindex $free_points end] }
  }
  if {[lindex $sites end] ne $end} { lappend sites $end }
  return $sites
}

proc chain_is_buffer {cell} {
  if {$cell eq ""} { return 0 }
  set ref [get_property $cell ref_name]
  return [expr {[regexp {^(BUF|HB)} $ref] && ![kept_vt [get_full_name $cell]]}]
}

# Plans for the paths under margin ps at SS: each a dict with root (the output pin that drives the
# run of repeaters), sinks (the input pins that the run ends at) and the run's and the way's lengths.
# A sink keeps its old way where its hold slack is under min_hold ps or the saving under min_saving um.
proc chain_plans {margin min_hold min_saving label} {
  set by_root [dict create]
  set runs {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    set points {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      lappend points [list [get_full_name $pin] [get_property $pin direction] [get_cells -quiet -of_objects $pin]]
    }
    # the longest run of repeaters: from a driver output through buffer cells to an input pin
    set best ""
    set n [llength $points]
    for {set k 0} {$k < $n} {incr k} {
      lassign [lindex $points $k] name direction cell
      if {$direction ne "output" && !($direction eq "input" && $cell eq "")} continue
      # a run starts at an output (or a port) and goes on while the next cell is a buffer
      set m [expr {$k + 1}]
      set length 0.0
      set cells 0
      set ok 1
      set here [chain_pin_xy $name]
      while {$m < $n} {
        lassign [lindex $points $m] in_name in_dir in_cell
        set there [chain_pin_xy $in_name]
        if {$here eq "" || $there eq ""} { set ok 0; break }
        set length [expr {$length + abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
        if {![chain_is_buffer $in_cell] || $m + 1 >= $n} break
        lassign [lindex $points [expr {$m + 1}]] here_name
        set here [chain_pin_xy $here_name]
        incr cells
        incr m 2
      }
      if {!$ok || $cells < 1} continue
      set root $name
      set root_cell $cell
      # a port is no root: the run then starts at its first buffer's output
      if {$cell eq ""} continue
      if {$best eq "" || $length > [lindex $best 2]} { set best [list $root [lindex [lindex $points $m] 0] $length $cells] }
    }
    if {$best eq ""} continue
    lappend runs [concat $best [get_property $path slack]]
  }
  # Hold slack is read only once every path has been read: the timer's update for it frees the paths.
  foreach run $runs {
    lassign $run root sink length cells slack
    set way [chain_way [chain_pin_xy $root] [chain_pin_xy $sink] 5.0]
    if {$way eq ""} {
      puts "$label chain: no way from $root to $sink"
      continue
    }
    set way_length [chain_length $way]
    set hold 1e9
    set sink_pin [sta_pin $sink]
    if {[llength $sink_pin] != 1} { set sink_pin [get_ports -quiet [plain $sink]] }
    if {[llength $sink_pin] != 1} {
      puts "FAIL $label: the timer finds no pin or port $sink"
      exit 1
    }
    foreach key {slack_min_rise slack_min_fall} {
      set value [get_property $sink_pin $key]
      if {[string is double -strict $value]} { set hold [expr {min($hold, $value)}] }
    }
    set verdict "kept"
    if {$hold >= $min_hold && $length - $way_length >= $min_saving} {
      set verdict "chain"
      dict set by_root $root sinks $sink [list $length $way_length $slack $hold]
    }
    puts [format "$label chain: %s -> %s, %.1f ps, %d repeaters over %.0f um, way %.0f um, hold %.1f ps: %s" \
      $root $sink $slack $cells $length $way_length $hold $verdict]
  }
  # sinks of one root within 80 um of each other share a chain
  set plans {}
  dict for {root entry} $by_root {
    set groups {}
    dict for {sink figures} [dict get $entry sinks] {
      set xy [chain_pin_xy $sink]
      set placed 0
      for {set g 0} {$g < [llength $groups]} {incr g} {
        lassign [chain_pin_xy [lindex [lindex $groups $g] 0]] gx gy
        if {abs($gx - [lindex $xy 0]) + abs($gy - [lindex $xy 1]) <= 80.0} {
          lset groups $g [concat [lindex $groups $g] [list $sink]]
          set placed 1
          break
        }
      }
      if {!$placed} { lappend groups [list $sink] }
    }
    foreach group $groups { lappend plans [list $root $group] }
  }
  return $plans
}

# Removes repeaters whose output drives nothing, from a net up its drivers. Returns the net that lost a
# load and stays ("" if none).
proc chain_sweep {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return $net }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads > 0 || $driver eq ""} { return $net }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master] || [kept_vt [$inst getName]]} { return $net }
    set in_iterm [$inst findITerm A]
    set in_net [$in_iterm getNet]
    foreach iterm [$inst getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $in_net
  }
  return ""
}

# Builds each plan's chain inside an incremental window that the caller has opened. The chain's cells
# are named path_chain<k>_<j>. Returns the nets that existed and changed (a dict of name to net), the
# names of the new nets and the names of the new cells.
proc chain_build {plans step label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buf [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set touched_names {}
  set new_nets {}
  set new_names {}
  set k 0
  foreach plan $plans {
    lassign $plan root sinks
    set root_iterm [chain_db_pin $root]
    if {$root_iterm eq "NULL" || [$root_iterm getNet] eq "NULL"} {
      puts "FAIL $label: no net at the chain's root $root"
      exit 1
    }
    set root_net [$root_iterm getNet]
    set xs 0.0
    set ys 0.0
    foreach sink $sinks {
      lassign [chain_pin_xy $sink] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set target [list [expr {$xs / [llength $sinks]}] [expr {$ys / [llength $sinks]}]]
    set way [chain_way [chain_pin_xy $root] $target 5.0]
    if {$way eq ""} {
      puts "$label chain $k: no way from $root to the sinks' centre, left as it is"
      continue
    }
    set sites [chain_sites $way $step]
    set feed $root_net
    lappend touched_names [$root_net getName]
    set j 0
    foreach site $sites {
      lassign $site x y
      set inst [odb::dbInst_create $block $buf path_chain${k}_$j]
      set net [odb::dbNet_create $block path_chain${k}_${j}_net]
      if {$inst eq "NULL" || $net eq "NULL"} {
        puts "FAIL $label: chain cell path_chain${k}_$j could not be created (a name in use?)"
        exit 1
      }
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $feed
      [$inst findITerm Y] connect $net
      lappend new_names [$inst getName]
      lappend new_nets [$net getName]
      set feed $net
      incr j
    }
    set old_names {}
    foreach sink $sinks {
      set iterm [chain_db_pin $sink]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $feed
      if {$old ne "NULL" && [lsearch -exact $old_names [$old getName]] < 0} { lappend old_names [$old getName] }
    }
    set swept 0
    foreach name $old_names {
      set old [$block findNet $name]
      if {$old eq "NULL"} continue
      set before [llength [$block getInsts]]
      set left [chain_sweep $old]
      incr swept [expr {$before - [llength [$block getInsts]]}]
      if {$left ne "" && $left ne "NULL"} { lappend touched_names [$left getName] }
    }
    puts [format "$label chain %d: %s to %s, %d repeaters along %.0f um, %d old repeaters removed" \
      $k $root [join $sinks ", "] [llength $sites] [chain_length $way] $swept]
    incr k
  }
  # nets that a later sweep took out are gone from the database
  set touched [dict create]
  foreach name $touched_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
  }
  return [list $touched $new_nets $new_names]
}

# Plans for the pins over their slew limit at SS or FF (either mode) whose net runs min_length um or more
# from its driver to the pin: a chain from the driver to that pin alone, where the pin keeps min_hold ps
# of hold. Pins that a setup plan already takes are left to it.
proc chain_slew_plans {setup_plans min_length min_hold label} {
  set taken {}
  foreach plan $setup_plans { set taken [concat $taken [lindex $plan 1]] }
  set candidates {}
  dict for {pin slack} [slew_over $label] {
    if {[lsearch -exact $taken $pin] >= 0} continue
    set net [sta_net $pin]
    if {$net eq ""} {
      puts "FAIL $label: slew report pin $pin not found"
      exit 1
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      puts "$label slew chain: $pin kept, its net has [llength $drivers] drivers"
      continue
    }
    lappend candidates [list $pin $slack [get_full_name $drivers]]
  }
  set plans {}
  foreach candidate $candidates {
    lassign $candidate pin slack root
    set from [chain_pin_xy $root]
    set to [chain_pin_xy $pin]
    if {$from eq "" || $to eq ""} {
      puts "FAIL $label: no place for $root or $pin in the database"
      exit 1
    }
    set distance [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set hold 1e9
    set sta [sta_pin $pin]
    foreach key {slack_min_rise slack_min_fall} {
      set value [get_property $sta $key]
      if {[string is double -strict $value]} { set hold [expr {min($hold, $value)}] }
    }
    set verdict kept
    if {$distance >= $min_length && $hold >= $min_hold} {
      set verdict chain
      lappend plans [list $root [list $pin]]
    }
    puts [format "$label slew chain: %s from %s, %.1f ps over, %.0f um, hold %.1f ps: %s" $pin $root [expr {-$slack}] $distance $hold $verdict]
  }
  return $plans
}

# THE KEEP-OUT'S SOUTH BAND
# The slew fix routes with a band half a gcell deep along the keep-out's south edge closed on M5 to M7
# for both routers (slew_fix.tcl, step 5), since the router ran M6 and M7 wires into the part of that
# gcell row outside the keep-out with their ends within spacing of it. On the lane clock stage of
# fd48c34 a chain's net took that row on M7 and kept a spacing marker against the keep-out through the
# route and a clean-up, so the lane clock stage closes the same band while it routes. Returns the
# temporary obstructions, which keepout_band_open takes off again.
proc keepout_band_close {label} {
  set block [ord::get_db_block]
  set step 0
  set seen 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach side [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]] {
        if {$step == 0 || $side < $step} { set step $side }
      }
    }
    if {$step > 0 && [incr seen] > 2000} break
  }
  if {$step == 0} {
    puts "FAIL $label: the database holds no global-route guides"
    exit 1
  }
  set keepout ""
  set largest 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    if {$area > $largest} {
      set largest $area
      set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$keepout eq ""} {
    puts "FAIL $label: no keep-out obstruction on M7"
    exit 1
  }
  lassign $keepout kx0 ky0 kx1 ky1
  set depth [expr {$step / 2}]
  set temporary {}
  foreach name {M5 M6 M7} {
    lappend temporary [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $kx0 [expr {$ky0 - $depth}] $kx1 $ky0]
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "$label: keep-out south band closed on M5 to M7, %.3f um deep" [expr {$depth / double($dbu)}]]
  return $temporary
}
proc keepout_band_open {temporary} {
  foreach obstruction $temporary { odb::dbObstruction_destroy $obstruction }
}

# SETUP BUFFERS
# After the lane clock stage's first route on the fb5f97f run, the last setup miss was rst_n into the
# wr_valid output (-10.0 ps at SS), a path between two ports with 261 ps between their external delays:
# the rst_n input buffer had taken four chain taps, and the NOR2x2 before the output buffer drove
# 19.6 fF of wire with a 141 ps slew and 38.1 ps of wire delay. Every cell on it is LVT already, so the
# trim cannot help. Each path under margin ps at SS gets a BUFx12f (LVT) beside the driver of its stage
# with the most wire delay, which takes over that net's loads, where that wire delay is at least
# min_wire ps and the endpoint keeps min_hold ps of hold. Plans are a dict of driver pin -> endpoint.
proc setup_buffer_plans {margin min_wire min_hold label} {
  set stages {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 50 -endpoint_path_count 1] {
    set points {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      lappend points [list [get_full_name $pin] [get_property $pin direction] [get_property $point arrival] \
        [expr {[llength [get_cells -quiet -of_objects $pin]] == 1}]]
    }
    set best ""
    for {set k 0} {$k + 1 < [llength $points]} {incr k} {
      lassign [lindex $points $k] out_name out_dir out_arrival out_is_cell
      lassign [lindex $points [expr {$k + 1}]] in_name in_dir in_arrival
      if {$out_dir ne "output" || !$out_is_cell || $in_dir ne "input"} continue
      set wire [expr {$in_arrival - $out_arrival}]
      if {$best eq "" || $wire > [lindex $best 2]} { set best [list $out_name $in_name $wire] }
    }
    lappend stages [list [lindex [lindex $points end] 0] [get_property $path slack] {*}$best]
  }
  # Hold is read only once every path has been read: the timer's update for it frees the paths.
  set plans [dict create]
  foreach stage $stages {
    lassign $stage endpoint slack driver load wire
    if {$driver eq ""} {
      puts "$label setup buffer: $endpoint ($slack ps) kept, no stage with a cell driver"
      continue
    }
    set pin [sta_pin $endpoint]
    if {[llength $pin] != 1} { set pin [get_ports -quiet [plain $endpoint]] }
    if {[llength $pin] != 1} {
      puts "FAIL $label: the timer finds no pin or port $endpoint"
      exit 1
    }
    set hold 1e9
    foreach key {slack_min_rise slack_min_fall} {
      set value [get_property $pin $key]
      if {[string is double -strict $value]} { set hold [expr {min($hold, $value)}] }
    }
    set verdict kept
    if {$wire >= $min_wire && $hold >= $min_hold && ![dict exists $plans $driver]} {
      set verdict buffer
      dict set plans $driver $endpoint
    }
    puts [format "$label setup buffer: %s, %.1f ps, most wire from %s to %s (%.1f ps), hold %.1f ps: %s" \
      $endpoint $slack $driver $load $wire $hold $verdict]
  }
  return $plans
}

# Builds the plans inside an incremental window that the caller has opened; the cells are named
# setup_buffer<k>. Returns the nets that changed (a dict of name to net) and the new cells' names.
proc setup_buffer_build {plans label} {
  set block [ord::get_db_block]
  set buf [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set touched [dict create]
  set new_names {}
  set k 0
  dict for {driver endpoint} $plans {
    set iterm [chain_db_pin $driver]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "FAIL $label: no net at $driver"
      exit 1
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      puts "$label setup buffer: $driver drives a port, left as it is"
      continue
    }
    set inst [odb::dbInst_create $block $buf setup_buffer$k]
    set new_net [odb::dbNet_create $block setup_buffer${k}_net]
    if {$inst eq "NULL" || $new_net eq "NULL"} {
      puts "FAIL $label: cell setup_buffer$k could not be created (a name in use?)"
      exit 1
    }
    set box [[$iterm getInst] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    set moved 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      $load disconnect
      $load connect $new_net
      incr moved
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new_net
    dict set touched [$net getName] $net
    dict set touched [$new_net getName] $new_net
    lappend new_names [$inst getName]
    puts "$label setup buffer: setup_buffer$k after $driver takes its $moved loads (for $endpoint)"
    incr k
  }
  return [list $touched $new_names]
}
