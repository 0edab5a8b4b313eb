source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

# ROUTE CLEAN-UP AFTER THE SECOND ECO ROUND
# The second round's route can end with a few markers that the router's later passes no longer move:
# on the 84d274e database one Metal Spacing marker stayed from the 7th to the 24th pass, on M5 where
# a column 0 crossing net runs in the 2 um between lane 5's top edge and the keep-out's blockage
# (runs/valongo_pim/eco.rst). Each net named in a marker is taken off and routed again on its own;
# every other wire stays. When nothing is left to route the router ends after its first pass, so
# it does not rip up untouched nets, whose pins it has given no access points (DRT-1231). If the
# same nets keep markers, the nets of every cell within 2 um of a marker go too, once.
read_top_corners $build/5_3_eco_hold.odb
set_thread_count 12
set_top_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build/reports
set_routing_layers -signal M2-M7 -clock M4-M7
set start [clock seconds]
proc elapsed {} { return [expr {[clock seconds] - $::start}] }

# Markers as {type layer x0 y0 x1 y1 nets}, read from the router's report of its last pass.
proc read_markers {report} {
  if {![file exists $report]} {
    puts "FAIL route clean-up: no router report $report"
    exit 1
  }
  set handle [open $report r]
  set text [read $handle]
  close $handle
  set markers {}
  set type ""
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*violation type: (.+)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set nets [lmap name [regexp -all -inline {net:(\S+)} $sources] {
        if {[string match net:* $name]} continue
        set name
      }]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      if {$type eq ""} {
        puts "FAIL route clean-up: a marker without a type in $report: $line"
        exit 1
      }
      lappend markers [list $type $layer $x0 $y0 $x1 $y1 $nets]
      set type ""
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(violation type|srcs|bbox|layer|cnt):?} $line]} {
      puts "FAIL route clean-up: an unread line in $report: $line"
      exit 1
    }
  }
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count != [llength $markers]} {
    puts "FAIL route clean-up: $count markers in $report, $count read with a box: [llength $markers]"
    exit 1
  }
  return $markers
}

proc signal_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
  if {$net eq "NULL" || [$net isSpecial]} { return "NULL" }
  return $net
}

proc nets_near {markers reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach marker $markers {
    lassign $marker type layer x0 y0 x1 y1
    set bx0 [expr {round(($x0 - $reach) * $dbu)}]
    set by0 [expr {round(($y0 - $reach) * $dbu)}]
    set bx1 [expr {round(($x1 + $reach) * $dbu)}]
    set by1 [expr {round(($y1 + $reach) * $dbu)}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $bx0 || [$box xMin] > $bx1 || [$box yMax] < $by0 || [$box yMin] > $by1} continue
      if {[[$inst getMaster] getType] eq "BLOCK"} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
      }
    }
  }
  return $nets
}

set markers [read_markers $report_dir/5_3_eco_hold_drc.rpt]
set markers_before [llength $markers]
puts "Route clean-up: $markers_before markers from the second round's route"
set route_file $report_dir/5_3_route_clean_route.log
set attempt 0
set wider 0
set history {}
while {[llength $markers] > 0} {
  incr attempt
  if {$attempt > 3} break
  set nets [dict create]
  foreach marker $markers {
    foreach name [lindex $marker 6] {
      set net [signal_net $name]
      if {$net ne "NULL"} { dict set nets $name $net }
    }
  }
  if {$wider || ![dict size $nets]} {
    set nets [dict merge $nets [nets_near $markers 2.0]]
  }
  if {![dict size $nets]} {
    puts "FAIL route clean-up: no signal net at or near the markers"
    exit 1
  }
  global_route -start_incremental -congestion_iterations 10 -allow_congestion
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_iterations 10 -allow_congestion
  puts "Route clean-up: attempt $attempt routes [dict size $nets] nets again: [join [lrange [dict keys $nets] 0 9] {, }] ([elapsed] s)"
  set failed [catch {tee -file $route_file [list detailed_route -droute_end_iter 24 \
    -output_drc $report_dir/5_3_route_clean_drc.rpt -drc_report_iter_step 10 -verbose 1]} message]
  if {$failed} {
    puts "FAIL route clean-up: detailed route stopped: $message"
    exit 1
  }
  set handle [open $route_file r]
  set route_log [read $handle]
  close $handle
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $route_log]
  if {![llength $counts]} {
    puts "FAIL route clean-up: no violation count in the router's log"
    exit 1
  }
  set left [lindex $counts end]
  set previous $markers
  set markers [read_markers $report_dir/5_3_route_clean_drc.rpt]
  if {[llength $markers] != $left} {
    puts "FAIL route clean-up: the router counted $left violations and its report lists [llength $markers]"
    exit 1
  }
  lappend history "attempt $attempt: [dict size $nets] nets, $left markers"
  # The same nets in the markers again: next time the cells around them go too.
  if {$left > 0 && [lsort [lmap m $markers {lindex $m 6}]] eq [lsort [lmap m $previous {lindex $m 6}]]} {
    set wider 1
  }
}
set routed [design_is_routed]
write_db $build/5_3_route_clean.odb
puts "Route clean-up: $markers_before markers before, [llength $markers] after ([join $history {; }]) ([elapsed] s)"
if {!$routed} {
  puts "FAIL route clean-up: not every net is routed"
  exit 1
}
puts "STAGE 5_3_route_clean: router_violations_before $markers_before, router_violations [llength $markers], attempts $attempt"
if {[llength $markers] > 0} {
  puts "OPEN route clean-up: [llength $markers] router violations left for sign-off's routing check"
}
