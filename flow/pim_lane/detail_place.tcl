source [file join [file dirname [info script]] settings.tcl]

read_lane $build_dir/3_1_global_place.odb
set_placement_rc
set_dont_use $dont_use_cells

# REPAIR
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap
global_connect

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_place
