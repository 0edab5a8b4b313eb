source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_lane_corners $build_dir/4_2_cts_repair.odb
set_placement_rc
set_dont_use $dont_use_cells
set report_dir $build_dir/reports
file mkdir $report_dir

# LAYERS
# The lane routes on M2 to M5 and the top crosses it on M6 and M7. The clock stays on M4 and
# M5, where its wires were estimated.
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock M4-$top_signal_layer
set_global_routing_layer_adjustment $bottom_signal_layer-$top_signal_layer 0.10

# GLOBAL ROUTE
# The router stops on any overflow left after ten congestion passes. Fifty passes at an
# adjustment of 0.25 took 30 minutes and did not clear it.
pin_access
tee -variable route_log [list global_route -congestion_report_file $report_dir/5_1_global_route_congestion.rpt -congestion_iterations 10 -verbose]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
  puts "FAIL global route: no overflow total in the router's report"
  exit 1
}
puts "Global route overflow $overflow"
if {$overflow > 0} {
  puts "FAIL global route: overflow $overflow"
  exit 1
}

# REPAIR ON ROUTED WIRES
# Global-route parasitics cost the multiply stage about 40 ps against the placement estimate.
# Repair runs inside an incremental route, so that changed nets are routed again.
set_dont_use $dont_use_cells
read_constraints_after_tree global_routing
global_route -start_incremental
hold_scan_enable
repair_timing -setup -setup_margin 5 -skip_pin_swap
release_scan_enable
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
tee -variable route_log [list global_route -end_incremental -congestion_report_file $report_dir/5_1_global_route_incremental.rpt]
if {[regexp {GRT-0115|GRT-0116} $route_log]} {
  puts "FAIL global route: congestion after the incremental route"
  exit 1
}
write_guides $build_dir/5_1_global_route.guide

# TIMING ON ROUTED WIRES
read_constraints_after_tree global_routing
report_stage 5_1_global_route

save_stage 5_1_global_route
