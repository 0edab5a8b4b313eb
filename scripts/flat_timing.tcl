# SETTINGS
set project [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set top_netlist [setting FLAT_TOP_NETLIST $project/build/valongo_pim/final.v]
set lane_netlist [setting FLAT_LANE_NETLIST $project/build/pim_lane/final.v]
set top_spef [setting FLAT_TOP_SPEF $project/build/valongo_pim/final.spef]
set lane_spef [setting FLAT_LANE_SPEF $project/build/pim_lane/final.spef]
set out_dir [setting FLAT_OUT $project/build/flat_timing/${corner}_$mode]
set no_parasitics [setting FLAT_NO_PARASITICS 0]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}

set failures {}

proc stop {message} {
  puts "ERROR $message"
  puts "FLAT TIMING FAIL $::corner $::mode"
  exit 1
}

# Runs a command with its messages captured, prints them, and notes a failure for any
# warning or error, so that a name matching nothing or a black box can't pass unseen.
proc checked {label command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    stop "$label: $message"
  }
  set problems [regexp -all -line {^(Warning|Error)} $text]
  if {$problems} {
    set first [lindex [regexp -all -inline -line {^(?:Warning|Error).*$} $text] 0]
    lappend ::failures "$label: $problems warnings or errors, the first: $first"
  }
  return $text
}

switch $corner {
  slow { set liberty_corner SS }
  fast { set liberty_corner FF }
  default { stop "FLAT_CORNER must be slow or fast, not '$corner'" }
}
switch $mode {
  func { set sdc_file $project/flow/constraints/valongo_pim.sdc }
  shift { set sdc_file $project/flow/constraints/valongo_pim_shift.sdc }
  default { stop "FLAT_MODE must be func or shift, not '$mode'" }
}
set sdc_file [setting FLAT_SDC $sdc_file]

set inputs [list $top_netlist $lane_netlist $sdc_file]
if {!$no_parasitics} {
  lappend inputs $top_spef $lane_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}
file mkdir $out_dir

# LIBERTY
# The lane flow's list, with SLVT added when either netlist uses it.
source $project/flow/pim_lane/settings.tcl
foreach file [list $top_netlist $lane_netlist] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {[regexp {_ASAP7_75t_SL\M} $text] && "SL" ni $vt_tags} {
    lappend vt_tags SL
  }
}
unset text

# STA 1212 flags output pins with timing groups in the kit's own Liberty, and nothing here depends on them.
suppress_msg 1212
foreach file [liberty_files $liberty_corner] {
  if {![file readable $file]} {
    stop "missing Liberty file $file"
  }
  checked "read_liberty [file tail $file]" [list read_liberty $file]
}

# NETLISTS
# The routed netlists keep fillers and taps, which have no Liberty model and no ports. They are
# dropped from working copies, so that the link must still resolve every other cell.
proc logical_copy {netlist name} {
  global out_dir
  set copy [file join $out_dir $name.v]
  set in [open $netlist r]
  set out [open $copy w]
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(FILLER|TAPCELL|DECAP)\S*\s+\S+\s*\(\);\s*$} $line]} {
      incr dropped
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  puts "$name: $dropped fillers and taps dropped from $netlist"
  return $copy
}
file mkdir $out_dir
checked "read_verilog lane" [list read_verilog [logical_copy $lane_netlist lane]]
checked "read_verilog top" [list read_verilog [logical_copy $top_netlist top]]
checked "link_design" {link_design valongo_pim}
foreach lane $lanes {
  if {[get_cells -quiet $lane] eq ""} {
    stop "lane instance $lane is missing"
  }
}
if {[llength $failures]} {
  stop "the netlists did not link cleanly: [join $failures {; }]"
}

# PARASITICS
# Every lane is the same routed block, so one SPEF annotates all eight under their paths.
if {$no_parasitics} {
  puts "NOTE no parasitics read (FLAT_NO_PARASITICS): wires are ideal and clocks stay ideal, so these figures are not flat timing of a routed design"
} else {
  checked "read_spef top" [list read_spef $top_spef]
  foreach lane $lanes {
    checked "read_spef $lane" [list read_spef -path $lane $lane_spef]
  }
  # The extracted SPEF has no D_NET for a net without a load (the tree builder's dummy clock
  # loads, unread inputs), so drivers of such nets are left out. Every other driver must be
  # annotated in full.
  report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
  set stream [open $out_dir/annotation.rpt]
  set report [read $stream]
  close $stream

  set section none
  set unannotated {}
  set partial {}
  foreach line [split $report \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated_count]} {
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial_count]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne "none"} {
      lappend $section $name
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
      continue
    } elseif {$line ne ""} {
      stop "unparsed line in $out_dir/annotation.rpt: $line"
    }
  }
  if {![info exists unannotated_count] || ![info exists partial_count]
      || [llength $unannotated] != $unannotated_count || [llength $partial] != $partial_count} {
    stop "report_parasitic_annotation gave no count, or a count that its list does not match"
  }

  set loaded {}
  set unloaded 0
  foreach name $unannotated {
    set driver [get_pins -quiet $name]
    if {$driver eq "" && [set port [get_ports -quiet $name]] ne ""} {
      set driver [sta::get_port_pin $port]
    }
    if {[llength $driver] != 1} {
      stop "unannotated driver $name is not found in the netlists"
    }
    set iterator [[lindex $driver 0] connected_pin_iterator]
    set has_load 0
    while {!$has_load && [$iterator has_next]} {
      set has_load [[$iterator next] is_load]
    }
    $iterator finish
    if {$has_load} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }

  set stream [open $out_dir/unannotated.rpt w]
  puts $stream [join [concat $loaded $partial] \n]
  close $stream
  set annotation_line "annotation [llength $loaded] unannotated and [llength $partial] partially annotated drivers\
    of loaded nets, $unloaded drivers of unloaded nets left out"
  if {[llength $loaded] || [llength $partial]} {
    lappend failures "[llength $loaded] unannotated and [llength $partial] partially annotated drivers of loaded nets\
      (the first: [lindex [concat $loaded $partial] 0]), none allowed, listed in $out_dir/unannotated.rpt"
  }
}

# CONSTRAINTS
# Functional sign-off holds scan_en low, which the constraints leave to the session. It is
# set first so that the constraints measure the clock arrival with it in place.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# The port budgets count from the mean clock arrival once the tree is built, which the
# constraints learn from this flag.
if {!$no_parasitics} {
  set ::clock_tree_built 1
}
checked "read_sdc [file tail $sdc_file]" [list read_sdc $sdc_file]
if {!$no_parasitics} {
  set_propagated_clock [all_clocks]
}

# The lane's memories have a typical view only, so they carry twice the derate of the cells,
# as in the lane's own constraints. The top's constraints have no memory to name.
foreach memory {fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# WHOLE DESIGN
set fields {slew capacitance fanout input_pin net}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields $fields -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields $fields -digits 1 > $out_dir/hold.rpt

set summary [checked "slack reports" {
  report_wns -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -max -digits 1
  report_wns -min -digits 1
  report_tns -min -digits 1
  report_worst_slack -min -digits 1
}]
if {![regexp {wns max (\S+)} $summary -> setup_wns]
    || ![regexp {tns max (\S+)} $summary -> setup_tns]
    || ![regexp {worst slack max (\S+)} $summary -> setup_worst]
    || ![regexp {wns min (\S+)} $summary -> hold_wns]
    || ![regexp {tns min (\S+)} $summary -> hold_tns]
    || ![regexp {worst slack min (\S+)} $summary -> hold_worst]} {
  stop "the slack reports could not be read"
}

# LANE BOUNDARY
# Paths through the lanes' data pins, in each direction. The clock pins are left out
# because they carry no data path.
set lane_inputs {}
set lane_outputs {}
foreach pin [get_pins -quiet [lmap lane $lanes {string cat $lane /*}]] {
  if {[get_full_name $pin] in [lmap lane $lanes {string cat $lane /clk}]} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    lappend lane_inputs $pin
  } else {
    lappend lane_outputs $pin
  }
}
if {![llength $lane_inputs] || ![llength $lane_outputs]} {
  stop "no lane boundary pins found"
}

set boundary {}
foreach direction {into out_of} pins [list $lane_inputs $lane_outputs] {
  foreach side {max min} check {setup hold} {
    report_checks -path_delay $side -through $pins -group_path_count 10 -format full_clock_expanded \
      -fields $fields -digits 1 > $out_dir/boundary_${direction}_lanes_$check.rpt
    set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst eq ""} {
      lappend failures "no $check path found [string map {_ { }} $direction] the lanes"
      set worst none
      set endpoint none
    }
    if {$worst ne "none"} {
      set worst [format %.1f $worst]
    }
    lappend boundary [format "%-8s lanes  %-5s worst slack %s ps at %s" [string map {_ { }} $direction] $check $worst $endpoint]
  }
}

# CLOCK ARRIVAL
# An ideal clock's arrival property still holds the delay of the untreed network, which
# means nothing, so arrivals are only reported for propagated clocks.
# Late arrival of the rising edge at the leaf pins on each lane's clk net, which after the
# tree is the lane's own root buffer, and at every register clock pin inside the lane.
proc arrival_summary {pins} {
  set times {}
  set missing 0
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e9} {
      lappend times $time
    } else {
      incr missing
    }
  }
  set text [expr {$missing ? "  $missing pins without a rising arrival" : ""}]
  if {![llength $times]} {
    return "none$text"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%4d pins  min %7.1f  mean %7.1f  max %7.1f ps%s" [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] $text]
}

set arrivals {}
set top_registers {}
set clock_lines {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  set name [get_full_name $pin]
  set lane [lindex [split $name /] 0]
  if {$lane in $lanes && [string first / $name] > 0} {
    dict lappend arrivals $lane $pin
  } else {
    lappend top_registers $pin
  }
}
foreach lane $lanes {
  if {![dict exists $arrivals $lane]} {
    lappend failures "no register clock pins found in $lane"
    continue
  }
  if {$no_parasitics} {
    continue
  }
  set entry {}
  foreach pin [get_pins -of_objects [get_nets $lane/clk]] {
    if {![get_property $pin is_hierarchical] && [string match $lane/* [get_full_name $pin]]} {
      lappend entry $pin
    }
  }
  lappend clock_lines [format "%s clk entry    %s" $lane [arrival_summary $entry]]
  lappend clock_lines [format "%s registers    %s" $lane [arrival_summary [dict get $arrivals $lane]]]
}
if {$no_parasitics} {
  lappend clock_lines "clock arrival not reported, clocks are ideal"
} else {
  lappend clock_lines [format "top clk registers %s" [arrival_summary $top_registers]]
}

# SLEW
# The lanes' views carry no slew limit on their inputs, so the top's own checks never see the
# slew that a top wire brings to a lane's first cell. Flat timing holds every pin to its Liberty
# limit. A pin on a net that a tie cell drives is left out, because its net never switches.
set slew_lines {}
if {!$no_parasitics} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set slew_over {}
  set slew_constant 0
  foreach line [split $text "\n"] {
    if {![regexp {VIOLATED} $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} {
      lappend failures "an unread line in the slew report: $line"
      continue
    }
    set tied 0
    foreach driver [get_fanin -to [get_pins $name] -flat -pin_levels 1 -trace_arcs all] {
      if {[get_property $driver direction] ne "output"} continue
      if {[regexp {^TIE(HI|LO)} [get_property [get_cells -of_objects $driver] ref_name]]} { set tied 1 }
    }
    if {$tied} {
      incr slew_constant
      continue
    }
    lappend slew_over [list $name $slew $limit]
  }
  set slew_over [lsort -real -decreasing -index 1 $slew_over]
  set slew_text [format "slew %d pins over their limit, %d more on tied nets left out" [llength $slew_over] $slew_constant]
  if {[llength $slew_over]} {
    append slew_text [format ", worst %s ps at %s (limit %s ps)" [lindex $slew_over 0 1] [lindex $slew_over 0 0] [lindex $slew_over 0 2]]
    lappend failures "[llength $slew_over] pins over their slew limit"
  }
  lappend slew_lines $slew_text
  set stream [open $out_dir/slew.rpt w]
  foreach entry $slew_over { puts $stream [join $entry "  "] }
  close $stream
}

# PORT GROUPS
# The lane's budgets count from the mean clock arrival at the lane's own registers: an input may
# arrive its budget after it, and an output must leave the top its budget before the next edge. For each
# group, the worst setup path through its pins at any lane is split where it enters or leaves the
# lane (its first or last pin inside the lane, so the lane's side of the pin wire counts to the
# lane): the top's part and the lane's part, each counted from that lane's register mean, add up
# with the slack to the period. A group with no pins or no path fails the run (seen on a copy with
# the broadcast group's pattern renamed).
set group_lines {}
if {!$no_parasitics} {
  set period [get_property [get_clocks clk] period]
  set lane_mean [dict create]
  foreach lane $lanes {
    if {![dict exists $arrivals $lane]} continue
    set times {}
    foreach pin [dict get $arrivals $lane] {
      set time [get_property $pin arrival_max_rise]
      if {[string is double -strict $time] && abs($time) < 1e9} { lappend times $time }
    }
    if {[llength $times]} {
      dict set lane_mean $lane [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  set groups [list broadcast {bcast_*} input command {op_*} input control {rst_n lane_id* scan_en scan_in} input \
    drain {drain_*} output]
  foreach {group patterns direction} $groups {
    set pins [get_pins -quiet [concat {*}[lmap lane $lanes {lmap pattern $patterns {string cat $lane / $pattern}}]]]
    if {![llength $pins]} {
      lappend failures "no pins in the lane port group $group"
      continue
    }
    set path [lindex [find_timing_paths -path_delay max -through $pins -group_path_count 1] 0]
    if {$path eq ""} {
      lappend failures "no setup path through the lane port group $group"
      continue
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set boundary ""
    set previous_inside 0
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      set inside [expr {[lindex [split $name /] 0] in $lanes && [string first / $name] > 0}]
      if {$direction eq "input" && $inside && $boundary eq ""} {
        set boundary [list $name [get_property $point arrival]]
      }
      if {$direction eq "output" && $inside} {
        set boundary [list $name [get_property $point arrival]]
      }
    }
    if {$boundary eq ""} {
      lappend failures "the worst path of the lane port group $group never enters a lane"
      continue
    }
    lassign $boundary pin arrival
    set lane [lindex [split $pin /] 0]
    if {![dict exists $lane_mean $lane] || ![string is double -strict $arrival]} {
      lappend failures "no register mean or no arrival for the lane port group $group at $pin"
      continue
    }
    set mean [dict get $lane_mean $lane]
    if {$direction eq "input"} {
      set top [expr {$arrival - $mean}]
      set inner [expr {$period - $top - $slack}]
    } else {
      set inner [expr {$arrival - $mean}]
      set top [expr {$period - $inner - $slack}]
    }
    lappend group_lines [format "port group %-9s top %6.1f ps  lane %6.1f ps  slack %6.1f ps  at %s, %s to %s" \
      $group $top $inner $slack $pin $start $end]
  }
  set stream [open $out_dir/port_groups.rpt w]
  puts $stream [join $group_lines \n]
  close $stream
}

# PORT EXTENTS
# The budget of a port bounds every path through it, not only the group's worst, so for each lane
# port the extremes are read at its boundary pins inside every lane (the loads of an input's net,
# the driver of an output's net): the top's largest part, the lane's largest part, and for inputs the
# earliest arrival, each counted from that lane's register mean, and the least hold slack. Parts come from each pin's own
# arrival and slack, so the top's largest part and the lane's largest part may lie on different
# paths. A port with no boundary pin or no timed pin fails the run (seen on a copy with bcast_kind
# misspelt).
set extent_lines {}
if {$mode ne "func"} {
  lappend extent_lines "port extents are read in the functional mode only"
} elseif {!$no_parasitics} {
  proc pin_values {pin property_prefix} {
    set values {}
    foreach rf {rise fall} {
      set value [get_property $pin ${property_prefix}_$rf]
      if {[string is double -strict $value] && abs($value) < 1e9} {
        dict set values $rf $value
      }
    }
    return $values
  }
  set port_names {rst_n lane_id scan_en scan_in bcast_valid bcast_kind bcast_data op_code op_row op_group
    op_sample op_first op_half op_part drain_valid drain_data scan_out}
  # lane_id is tied at the top and scan_en is held low in this mode, so neither is timed.
  set constant_ports {lane_id scan_en}
  foreach port $port_names {
    if {$port in $constant_ports} {
      lappend extent_lines [format "port extent %-11s constant, not timed" $port]
      continue
    }
    set direction [expr {$port in {drain_valid drain_data scan_out} ? "output" : "input"}]
    set top_max {}
    set lane_max {}
    set early_min {}
    set hold_min {}
    set boundary_count 0
    foreach lane $lanes {
      if {![dict exists $lane_mean $lane]} continue
      set mean [dict get $lane_mean $lane]
      foreach net [get_nets -quiet [list $lane/$port $lane/$port\[*\]]] {
        foreach pin [get_pins -quiet -of_objects $net] {
          set name [get_full_name $pin]
          if {[get_property $pin is_hierarchical] || ![string match $lane/* $name]} continue
          if {[get_property $pin direction] ne $direction} continue
          incr boundary_count
          set arrival [pin_values $pin arrival_max]
          set slack [pin_values $pin slack_max]
          foreach rf [dict keys $arrival] {
            if {![dict exists $slack $rf]} continue
            set arrived [expr {[dict get $arrival $rf] - $mean}]
            set required [expr {[dict get $arrival $rf] + [dict get $slack $rf] - $mean}]
            if {$direction eq "input"} {
              set top $arrived
              set inner [expr {$period - $required}]
            } else {
              set inner $arrived
              set top [expr {$period - $required}]
            }
            if {$top_max eq "" || $top > [lindex $top_max 0]} { set top_max [list $top $name] }
            if {$lane_max eq "" || $inner > [lindex $lane_max 0]} { set lane_max [list $inner $name] }
          }
          if {$direction eq "input"} {
            foreach value [dict values [pin_values $pin slack_min]] {
              if {$hold_min eq "" || $value < [lindex $hold_min 0]} { set hold_min [list $value $name] }
            }
            set early [pin_values $pin arrival_min]
            foreach rf [dict keys $early] {
              set earliest [expr {[dict get $early $rf] - $mean}]
              if {$early_min eq "" || $earliest < [lindex $early_min 0]} { set early_min [list $earliest $name] }
            }
          }
        }
      }
    }
    if {!$boundary_count} {
      lappend failures "no boundary pin inside a lane for the port $port"
      continue
    }
    if {$top_max eq "" || $lane_max eq ""} {
      lappend failures "no timed boundary pin for the port $port"
      continue
    }
    set early_text [expr {$early_min eq "" ? "" : [format "  earliest %6.1f ps at %s" {*}$early_min]}]
    if {$hold_min ne ""} {
      append early_text [format "  hold slack %6.1f ps at %s" {*}$hold_min]
    }
    lappend extent_lines [format "port extent %-11s %-6s top max %6.1f ps at %s  lane max %6.1f ps at %s%s  (%d pins)" \
      $port $direction [lindex $top_max 0] [lindex $top_max 1] [lindex $lane_max 0] [lindex $lane_max 1] \
      $early_text $boundary_count]
  }
  set stream [open $out_dir/port_extents.rpt w]
  puts $stream [join $extent_lines \n]
  close $stream
}

# VERDICT
set lines [list \
  "flat timing, corner $corner ($liberty_corner), mode $mode" \
  "top netlist $top_netlist" \
  "lane netlist $lane_netlist" \
  [expr {$no_parasitics ? "parasitics none, clocks ideal" : "parasitics $top_spef and $lane_spef under each lane, clocks propagated"}] \
  [expr {$no_parasitics ? "annotation not checked, no parasitics" : $annotation_line}] \
  "setup WNS $setup_wns ps  TNS $setup_tns ps  worst slack $setup_worst ps" \
  "hold  WNS $hold_wns ps  TNS $hold_tns ps  worst slack $hold_worst ps" \
  {*}$boundary {*}$slew_lines {*}$group_lines {*}$extent_lines {*}$clock_lines]
if {$setup_worst < 0} {
  lappend failures "setup slack $setup_worst ps"
}
if {$hold_worst < 0} {
  lappend failures "hold slack $hold_worst ps"
}
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "FLAT TIMING FAIL $corner $mode" : "FLAT TIMING PASS $corner $mode"}]

set stream [open $out_dir/summary.txt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
