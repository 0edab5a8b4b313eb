source [file join [file dirname [info script]] settings.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

read_lane $build_dir/3_place.odb SS
set_placement_rc
estimate_parasitics -placement

# TIMING AT SS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/worst_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/worst_hold.rpt
report_tns -digits 1 > $report_dir/tns.rpt
report_wns -digits 1 > $report_dir/wns.rpt
report_worst_slack -max -digits 1 >> $report_dir/wns.rpt
report_worst_slack -min -digits 1 >> $report_dir/wns.rpt
report_design_area > $report_dir/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# CELLS
set counts [dict create total 0 flops 0 macros 0 taps 0 buffers 0 clock_gates 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  dict incr counts total
  switch -glob $master {
    SDF* - DFF* { dict incr counts flops }
    fake* { dict incr counts macros }
    TAPCELL* { dict incr counts taps }
    BUF* - HB* { dict incr counts buffers }
    ICG* { dict incr counts clock_gates }
  }
}
set report [open $report_dir/cells.rpt w]
dict for {kind count} $counts {
  puts $report [format "%-12s %6d" $kind $count]
}
close $report

# PICTURE
# The image is drawn headless through Qt's offscreen platform.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/pim_lane_placed.png
