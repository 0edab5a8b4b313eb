# BOTH CORNERS
# Setup is repaired at SS and hold at FF in one session. The memories have a typical view
# only, which is read into both corners.
proc read_lane_corners {db_file} {
  global project_root platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach corner {slow fast} liberty_corner {SS FF} {
    foreach file [liberty_files $liberty_corner] {
      read_liberty -corner $corner $file
    }
  }
  read_db $db_file
  read_constraints $project_root/flow/constraints/pim_lane.sdc
}

# The port budgets count from the mean clock arrival at the registers, so the constraints are
# read again once the tree is built. The clock nets get no wire estimate while the clock is
# ideal, so it is propagated and the wires estimated first.
proc read_constraints_after_tree {{parasitics placement}} {
  global project_root
  set_propagated_clock [all_clocks]
  estimate_parasitics -$parasitics
  set ::clock_tree_built 1
  read_constraints $project_root/flow/constraints/pim_lane.sdc
}

# SCAN ENABLE
# Setup is repaired and reported with scan_en held low, as functional sign-off holds it; shift
# runs at 10 ns. Hold is repaired with it free, so that the shift paths into SI get their delay.
proc hold_scan_enable {} {
  set_case_analysis 0 [get_ports scan_en]
}

proc release_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# STAGE REPORT
proc slack_ps {corner side} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}

proc tns_ps {corner side} {
  return [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]}]
}

# Earliest and latest clock arrival at a register or memory pin, rising edge
proc clock_latency_ps {corner} {
  tee -quiet -variable text [list report_clock_latency -scenes $corner -digits 1]
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> earliest latest]} {
    error "no clock latency at the $corner corner"
  }
  return [list $earliest $latest]
}

proc count_cells {} {
  set counts [dict create total 0 hold_buffers 0 clock_buffers 0 buffers 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict incr counts total
    if {[string match hold* $name]} {
      dict incr counts hold_buffers
    } elseif {[regexp {^(clkbuf|delaybuf|clkload)} $name]} {
      dict incr counts clock_buffers
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      dict incr counts buffers
    }
  }
  return $counts
}

# Figures of a stage: setup at SS, hold at FF, the tree and the cells, in one line and a table.
# The mean arrival is the one that the constraints count the port budgets from.
proc report_stage {stage} {
  global build_dir
  set report_dir $build_dir/reports
  file mkdir $report_dir

  hold_scan_enable
  set setup_wns [slack_ps slow max]
  set setup_tns [tns_ps slow max]
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_setup.rpt
  release_scan_enable
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $report_dir/${stage}_hold.rpt
  report_clock_latency -scenes slow -digits 1 > $report_dir/${stage}_clock.rpt
  report_clock_latency -scenes fast -digits 1 >> $report_dir/${stage}_clock.rpt
  report_clock_skew -setup -scenes slow -digits 1 >> $report_dir/${stage}_clock.rpt
  report_clock_skew -hold -scenes fast -digits 1 >> $report_dir/${stage}_clock.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
  report_design_area

  set figures [dict create \
    setup_wns_ss $setup_wns setup_tns_ss $setup_tns \
    hold_wns_ff [slack_ps fast min] hold_tns_ff [tns_ps fast min] hold_wns_ss [slack_ps slow min] \
    insertion_ss [mean_clock_arrival clk slow] insertion_ff [mean_clock_arrival clk fast]]
  foreach corner {slow fast} label {ss ff} {
    lassign [clock_latency_ps $corner] earliest latest
    dict set figures earliest_$label $earliest
    dict set figures latest_$label $latest
  }
  set figures [dict merge $figures [count_cells]]
  set handle [open $report_dir/${stage}_summary.rpt w]
  dict for {name value} $figures {
    puts $handle [format "%-16s %10.1f" $name $value]
  }
  close $handle
  set line {}
  dict for {name value} $figures {
    lappend line [format "%s %.1f" $name $value]
  }
  puts "STAGE $stage: [join $line {, }]"
}
