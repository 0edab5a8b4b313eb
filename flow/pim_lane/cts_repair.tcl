source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_lane_corners $build_dir/4_1_cts.odb
set_placement_rc
set_dont_use $dont_use_cells
read_constraints_after_tree

# REPAIR
# The hold margin covers the step from placement estimates to extracted wires and the few
# picoseconds that the lane loses in flat timing at the top.
set hold_margin 10
set_max_fanout $max_fanout [current_design]
repair_design
hold_scan_enable
repair_timing -setup -setup_margin 0 -skip_pin_swap
release_scan_enable
repair_timing -hold -hold_margin $hold_margin
global_connect

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

read_constraints_after_tree
report_stage 4_2_cts_repair

save_stage 4_2_cts_repair
