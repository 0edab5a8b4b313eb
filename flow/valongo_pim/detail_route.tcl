source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_top_corners $build/5_1_global_route.odb
set_thread_count 12
set_top_rc
set report_dir $build/reports
file mkdir $report_dir

# DETAILED ROUTE
# The router follows the guides that global routing left in the database, on M2 to M7. Its passes
# are capped so that a route that does not converge still ends, with its violations listed.
set_routing_layers -signal M2-M7 -clock M4-M7
tee -variable route_log [list detailed_route -droute_end_iter 24 \
  -output_drc $report_dir/5_2_detail_route_drc.rpt \
  -drc_report_iter_step 10 -verbose 1]
set counts [regexp -all -inline -line {Number of violations = (\d+)} $route_log]
if {![llength $counts]} {
  puts "FAIL detailed route: no violation count in the router's log"
  exit 1
}
set violations [lindex $counts end]
set routed [design_is_routed]

# The database is written before extraction, which drops the router's patches. A route with
# violations left goes on to fill and GDS, so that sign-off can list them, but every net must be routed.
write_db $build/5_2_detail_route.odb
if {!$routed} {
  puts "FAIL detailed route: not every net is routed"
  exit 1
}

# TIMING ON EXTRACTED WIRES
# The extraction goes to the timer only through a SPEF read back for each corner: extract_parasitics
# alone annotates nothing. On the 88a223f route the clock mean at SS read 317.5 ps and setup +42.8 ps
# both before and after extract_parasitics, and 582.0 ps and -120.7 ps once the SPEF was read back;
# this stage's figures had until then been taken with no wire at all.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_detail_route.spef
read_spef -corner slow $build/5_2_detail_route.spef
read_spef -corner fast $build/5_2_detail_route.spef
read_constraints_after_tree none
report_stage 5_2_detail_route [dict create router_violations $violations]
if {$violations > 0} {
  puts "OPEN detailed route: $violations violations left for sign-off's drc"
}
