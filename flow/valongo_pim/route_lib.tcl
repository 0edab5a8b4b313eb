# PROCEDURES OF THE STAGES THAT EDIT THE ROUTED DATABASE
# Sourced after session.tcl and stage_report.tcl. The ECO, hold round and route clean-up stages still
# hold their own copies of some of these procedures.

set ::route_lib_dir [file dirname [file normalize [info script]]]

# Extraction drops the router's patches from the database it runs on, so every extraction runs in a
# session of its own that writes only the SPEF (runs/valongo_pim/eco.rst).
proc extract_apart {db_file spef_file tag label} {
  global build
  set extract_script $build/${tag}_extract.tcl
  set handle [open $extract_script w]
  puts $handle "# Written by flow/valongo_pim/route_lib.tcl for $label, which runs it."
  puts $handle "source [file join $::route_lib_dir session.tcl]"
  puts $handle "source [file join $::route_lib_dir stage_report.tcl]"
  puts $handle "read_top_corners $db_file"
  puts $handle {define_process_corner -ext_model_index 0 X}
  puts $handle {extract_parasitics -ext_model_file $platform/rcx_patterns.rules}
  puts $handle "write_spef $spef_file"
  close $handle
  file delete $spef_file
  file mkdir $build/logs
  if {[catch {exec openroad -no_init -exit $extract_script > $build/logs/${tag}_extract.log 2>@1} message]} {
    puts "FAIL $label: extraction session failed ($message), see $build/logs/${tag}_extract.log"
    exit 1
  }
  if {![file exists $spef_file]} {
    puts "FAIL $label: extraction session wrote no $spef_file"
    exit 1
  }
}

# Setup at SS, and hold as the worst of SS and FF in both modes, in ps.
proc figures {} {
  set setup [slack_ps slow max]
  set hold [expr {min([slack_ps fast min], [slack_ps slow min])}]
  scan_enable 1
  set hold [expr {min($hold, [slack_ps fast min], [slack_ps slow min])}]
  scan_enable 0
  return [list $setup $hold]
}

# Pins over their slew limit at SS, as the timer names them. A VIOLATED line that the pattern does
# not read stops the stage.
proc slew_pins {label} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scene slow
  set text [sta::redirect_string_end]
  return [read_slew_report $text $label]
}
proc read_slew_report {text label} {
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      puts "FAIL $label: an unread line in the slew report: $line"
      exit 1
    }
  }
  return $pins
}

# The signal nets of every cell whose outline comes within reach (um) of a box {x0 y0 x1 y1} in DBU.
proc nets_of_cells_near {box reach} {
  set block [ord::get_db_block]
  set margin [expr {round($reach * [$block getDbUnitsPerMicron])}]
  lassign $box x0 y0 x1 y1
  set nets [dict create]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < $x0 - $margin || [$other xMin] > $x1 + $margin} continue
    if {[$other yMax] < $y0 - $margin || [$other yMin] > $y1 + $margin} continue
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  return $nets
}

# Nets taken off and routed again by the global router, whose guides the detailed router then follows.
proc route_again {nets} {
  global_route -start_incremental -congestion_iterations 10 -allow_congestion
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_iterations 10 -allow_congestion
}

# The detailed router routes the nets that have no wires and leaves the others. It can stop with
# DRT-1231 on a pin that lost its access point; the nets of that cell and of the cells within 2 um are
# then routed again, up to three times. Returns the router's last violation count.
proc detailed_route_retry {stage label} {
  global build
  set report_dir $build/reports
  set route_file $report_dir/${stage}_route.log
  set attempt 0
  while {1} {
    set failed [catch {tee -file $route_file [list detailed_route -droute_end_iter 24 \
      -output_drc $report_dir/${stage}_drc.rpt -drc_report_iter_step 10 -verbose 1]} message]
    set handle [open $route_file r]
    set route_log [read $handle]
    close $handle
    if {!$failed} break
    incr attempt
    if {$attempt > 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
      puts "FAIL $label: detailed route stopped: $message"
      exit 1
    }
    set block [ord::get_db_block]
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if {$inst eq "NULL"} { set inst [$block findInst $inst_name] }
    if {$inst eq "NULL"} {
      puts "FAIL $label: no instance $inst_name for the pin the router could not reach"
      exit 1
    }
    set box [$inst getBBox]
    set nets [nets_of_cells_near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 2.0]
    route_again $nets
    puts "$label: [dict size $nets] nets around $inst_name routed again"
  }
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $route_log]
  if {![llength $counts]} {
    puts "FAIL $label: no violation count in the router's log"
    exit 1
  }
  return [lindex $counts end]
}

# Router markers as {type layer x0 y0 x1 y1 nets}, read from the router's report of its last pass.
proc read_markers {report label} {
  if {![file exists $report]} {
    puts "FAIL $label: no router report $report"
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
        puts "FAIL $label: a marker without a type in $report: $line"
        exit 1
      }
      lappend markers [list $type $layer $x0 $y0 $x1 $y1 $nets]
      set type ""
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(violation type|srcs|bbox|layer|cnt):?} $line]} {
      puts "FAIL $label: an unread line in $report: $line"
      exit 1
    }
  }
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count != [llength $markers]} {
    puts "FAIL $label: $count markers in $report, $count read with a box: [llength $markers]"
    exit 1
  }
  return $markers
}

# Markers left by the detailed router: the nets they name are routed again on their own, up to three
# times; if the same nets keep markers, the nets of every cell within 2 um of a marker go too.
# Returns {markers history}.
proc clean_markers {stage label} {
  global build
  set report_dir $build/reports
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set markers [read_markers $report_dir/${stage}_drc.rpt $label]
  set attempt 0
  set wider 0
  set history {}
  while {[llength $markers] > 0} {
    incr attempt
    if {$attempt > 3} break
    set nets [dict create]
    set block [ord::get_db_block]
    foreach marker $markers {
      foreach name [lindex $marker 6] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $name $net }
      }
    }
    if {$wider || ![dict size $nets]} {
      foreach marker $markers {
        lassign $marker type layer x0 y0 x1 y1
        set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
        set nets [dict merge $nets [nets_of_cells_near $box 2.0]]
      }
    }
    if {![dict size $nets]} {
      puts "FAIL $label: no signal net at or near the markers"
      exit 1
    }
    route_again $nets
    set clean_stage ${stage}_clean
    set left [detailed_route_retry $clean_stage $label]
    set previous $markers
    set markers [read_markers $report_dir/${clean_stage}_drc.rpt $label]
    if {[llength $markers] != $left} {
      puts "FAIL $label: the router counted $left violations and its report lists [llength $markers]"
      exit 1
    }
    lappend history "clean-up $attempt: [dict size $nets] nets, $left markers"
    if {$left > 0 && [lsort [lmap m $markers {lindex $m 6}]] eq [lsort [lmap m $previous {lindex $m 6}]]} {
      set wider 1
    }
  }
  return [list $markers $history]
}
