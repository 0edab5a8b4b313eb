# BOTH CORNERS
# From the clock tree on, setup is repaired at SS and hold at FF in one session. Each corner gets
# the lane view of its own corner.
proc read_top_corners {db_file} {
  global platform lane_views
  source $platform/liberty_suppressions.tcl
  define_corners slow fast
  set lib $platform/lib/NLDM
  foreach corner {slow fast} label {SS FF} {
    foreach vt {L R} {
      foreach group [list AO_${vt}VT_${label}_nldm_211120.lib.gz INVBUF_${vt}VT_${label}_nldm_220122.lib.gz \
                       OA_${vt}VT_${label}_nldm_211120.lib.gz SEQ_${vt}VT_${label}_nldm_220123.lib \
                       SIMPLE_${vt}VT_${label}_nldm_211120.lib.gz] {
        read_liberty -corner $corner $lib/asap7sc7p5t_$group
      }
    }
    read_liberty -corner $corner [lane_liberty $corner]
  }
  read_db $db_file
}

# The platform gives M8 and M9 no resistance. Clock wires are estimated on M6. An estimate on M2 to
# M5, where most of the routed clock lies, left the same scatter against the extraction (25 ps per
# register), raised the tree's insertion by 80 ps and left hold at -61 ps at FF after repair
# (runs/valongo_pim/clock.rst).
proc set_top_rc {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M6
}

# Any warning while the constraints are read stops the stage, so that a name that matches
# nothing can't pass as a constraint.
proc read_top_constraints {} {
  global project
  set sdc_file $project/flow/constraints/valongo_pim.sdc
  tee -variable sdc_log [list read_sdc $sdc_file]
  set problems [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $sdc_log]
  if {$problems > 0} {
    puts "FAIL constraints: $problems warnings while reading $sdc_file"
    exit 1
  }
  set ::scan_enable free
  scan_enable 0
}

# SCAN ENABLE
# scan_en carries input delays on both clocks, so left free it times paths between the two
# asynchronous clocks and hold repair chases them. Repair sees it as the sign-off modes do: low
# for setup and functional hold, high for hold on the shift paths, and free only while
# repair_design builds its buffer tree.
proc scan_enable {state} {
  if {$::scan_enable ne "free"} {
    unset_case_analysis [get_ports scan_en]
  }
  if {$state ne "free"} {
    set_case_analysis $state [get_ports scan_en]
  }
  set ::scan_enable $state
}

# The port budgets count from the mean clock arrival at the registers, so the constraints are
# read again once the tree is built, on propagated clocks and estimated clock wires.
proc read_constraints_after_tree {{parasitics placement}} {
  set_propagated_clock [all_clocks]
  if {$parasitics ne "none"} {
    estimate_parasitics -$parasitics
  }
  set ::clock_tree_built 1
  read_top_constraints
}

# CLOCK ARRIVALS
# Rising-edge arrival of clk at one pin and corner in ps, midway between early and late as the
# port budgets count it.
proc clock_pin_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop} [$path tag] -> scene]} continue
      if {$scene eq $corner} { lappend times [sta::time_sta_ui [$path arrival]] }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no propagated clk reaches [get_full_name $pin] at the $corner corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc lane_instances {} {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "pim_lane"} { lappend lanes [$inst getName] }
  }
  return [lsort -dictionary $lanes]
}

# Register arrivals of clk at one corner: earliest, mean and latest over the top's own
# registers, lanes left out. The mean is the one that the port budgets count from.
proc register_arrivals {corner} {
  sta::worst_slack_scene [sta::find_scene $corner] max
  set times {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "pim_lane"} continue
    lappend times [clock_pin_arrival $pin $corner]
  }
  if {![llength $times]} {
    error "clk reaches no register"
  }
  return [list [tcl::mathfunc::min {*}$times] [mean_clock_arrival clk $corner] [tcl::mathfunc::max {*}$times]]
}

# Each lane's clk pin against its target, the register mean less the lane insertion.
proc report_lane_clocks {insertion {handle stdout}} {
  sta::worst_slack_scene [sta::find_scene slow] max
  set worst 0.0
  foreach corner {slow fast} {
    lassign [register_arrivals $corner] earliest mean latest
    set target [expr {$mean - [dict get $insertion $corner]}]
    puts $handle [format "%s registers: earliest %.1f mean %.1f latest %.1f ps, lane target %.1f ps" \
      $corner $earliest $mean $latest $target]
    foreach lane [lane_instances] {
      set arrival [clock_pin_arrival [get_pins $lane/clk] $corner]
      puts $handle [format "%s %s/clk %.1f ps, %+.1f against target" $corner $lane $arrival [expr {$arrival - $target}]]
      if {$corner eq "slow"} { set worst [expr {max($worst, abs($arrival - $target))}] }
    }
  }
  return $worst
}

# STAGE REPORT
proc slack_ps {corner side} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}

proc tns_ps {corner side} {
  return [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]}]
}

proc count_cells {} {
  set counts [dict create instances 0 cell_area_um2 0.0 hold_buffers 0 clock_buffers 0 fill 0]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match FILLER* [$master getName]]} {
      dict incr counts fill
      continue
    }
    dict incr counts instances
    if {![$master isBlock]} {
      dict set counts cell_area_um2 [expr {[dict get $counts cell_area_um2] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    if {[string match hold* $name]} {
      dict incr counts hold_buffers
    } elseif {[regexp {^(clkbuf|clkload|delaybuf|clk_lane|clk_register|clk_gate)} $name]} {
      dict incr counts clock_buffers
    }
  }
  return $counts
}

# Figures of a stage in one STAGE line of the log and in reports/STAGE_*.rpt. Extra figures,
# such as overflow or router markers, come in as a dict.
proc report_stage {stage {extra {}}} {
  global build
  set report_dir $build/reports
  file mkdir $report_dir

  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $report_dir/${stage}_hold.rpt
  report_clock_latency -scenes slow -digits 1 > $report_dir/${stage}_clock.rpt
  report_clock_latency -scenes fast -digits 1 >> $report_dir/${stage}_clock.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt

  set figures [dict create \
    setup_wns_ss [slack_ps slow max] setup_tns_ss [tns_ps slow max] \
    hold_wns_ff [slack_ps fast min] hold_tns_ff [tns_ps fast min] hold_wns_ss [slack_ps slow min]]
  scan_enable 1
  dict set figures hold_wns_ff_shift [slack_ps fast min]
  scan_enable 0
  foreach corner {slow fast} label {ss ff} {
    lassign [register_arrivals $corner] earliest mean latest
    dict set figures clk_mean_$label $mean
    dict set figures clk_spread_$label [expr {$latest - $earliest}]
  }
  set figures [dict merge $figures [count_cells] $extra]

  set handle [open $report_dir/${stage}_summary.rpt w]
  dict for {name value} $figures {
    puts $handle [format "%-18s %12.1f" $name $value]
  }
  close $handle
  set handle [open $report_dir/${stage}_clock.rpt a]
  report_lane_clocks [lane_insertion] $handle
  close $handle

  set line {}
  dict for {name value} $figures {
    lappend line [format "%s %.1f" $name $value]
  }
  puts "STAGE $stage: [join $line {, }]"
}
