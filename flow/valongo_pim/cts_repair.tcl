source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_top_corners $build/4_1_cts.odb
set_top_rc
restrict_cells
read_constraints_after_tree

# ELECTRICAL REPAIR
# Placement held scan_en low, so its net still reaches all 11,851 SE pins straight from the port.
# It gets a port buffer here, and repair_design splits it into a tree at the fanout limit.
scan_enable free
insert_buffer -net [get_nets [[[[ord::get_db_block] findBTerm scan_en] getNet] getName]] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port_buffer
set_max_fanout 24 [current_design]
repair_design
scan_enable 0
report_design_area

# TIMING REPAIR
# The hold margin covers the step from placement estimates to extracted wires.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
scan_enable 1
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
scan_enable 0
report_design_area
global_connect

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

read_constraints_after_tree
report_stage 4_2_cts_repair

write_db $build/4_2_cts_repair.odb
