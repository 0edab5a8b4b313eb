source [file join [file dirname [info script]] session.tcl]
read_db $build/3_2_scan_chains.odb
early_lane_views
read_slow_corner
read_constraints
restrict_cells

# TIES
# Synthesis shares one tie cell of each kind across the die, and the lanes' lane_id pins then sit at the
# end of wires up to 300 um long. Each load gets a tie cell of its own beside it.
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H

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
