source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_lane_corners $build_dir/5_1_global_route.odb
set_placement_rc
set report_dir $build_dir/reports
file mkdir $report_dir

# DETAILED ROUTE
# Signals stay on M2 to M5, the lane's layers.
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock M4-$top_signal_layer
tee -variable route_log [list detailed_route \
  -output_drc $report_dir/5_2_detail_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1]

save_stage 5_2_detail_route

# The route must leave no marker. The count is the router's own, after its last iteration.
set counts [regexp -all -inline -line {Number of violations = (\d+)} $route_log]
if {![llength $counts]} {
  puts "FAIL detailed route: no violation count in the router's output"
  exit 1
}
set markers [lindex $counts end]
puts "Detailed route markers $markers"
if {$markers > 0} {
  puts "FAIL detailed route: $markers markers, see 5_2_detail_route_drc.rpt"
  exit 1
}
