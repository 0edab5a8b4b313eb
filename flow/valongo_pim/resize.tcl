source [file join [file dirname [info script]] session.tcl]
read_db $build/3_2_scan_chains.odb
read_slow_corner
read_constraints
restrict_cells
estimate_parasitics -placement

# ELECTRICAL REPAIR
# A fanout limit makes repair_design build buffer trees for scan_en and the resets, which reach thousands of
# flops and are timed at the core clock in the flow.
set_max_fanout 24 [current_design]
buffer_ports
repair_design
report_design_area

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
report_design_area

write_db $build/3_3_resize.odb
