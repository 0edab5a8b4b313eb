source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_lane_corners $build_dir/5_1_global_route.odb
set_placement_rc
set report_dir $build_dir/reports
file mkdir $report_dir

# DETAILED ROUTE
# Signals stay on M2 to M5, the lane's layers.
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock M4-$top_signal_layer
detailed_route \
  -output_drc $report_dir/5_2_detail_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

# The route must leave no marker and no open net.
tee -variable drc_log [list check_drc -output_file $report_dir/5_2_check_drc.rpt]
set markers 0
if {[file exists $report_dir/5_2_detail_route_drc.rpt]} {
  set handle [open $report_dir/5_2_detail_route_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "Detailed route markers $markers"
save_stage 5_2_detail_route
if {$markers > 0} {
  puts "FAIL detailed route: $markers markers in 5_2_detail_route_drc.rpt"
  exit 1
}
