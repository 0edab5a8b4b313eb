source [file join [file dirname [info script]] session.tcl]
read_db $build/3_3_resize.odb
early_lane_views
read_slow_corner
read_constraints
restrict_cells
file mkdir $build/reports

# DETAILED PLACEMENT
# Repair buffers on nets that pass over a lane can land deep inside it, and the nearest row is then
# further than the default reach of 100 rows (27 um).
detailed_placement -max_displacement {80 60}

# Legalization moves those buffers and the strip's crowded cells, so setup is repaired once more on the
# legal placement and the few changed cells are placed again.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement -max_displacement {80 60}
optimize_mirroring
check_placement -verbose -report_file_name $build/reports/check_placement.rpt
puts "check_placement: clean"
write_db $build/3_4_detail_place.odb

# PLACED TIMING (SS)
estimate_parasitics -placement
report_tns > $build/reports/placed_timing.rpt
report_wns >> $build/reports/placed_timing.rpt
report_worst_slack -max >> $build/reports/placed_timing.rpt
report_worst_slack -min >> $build/reports/placed_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $build/reports/placed_timing.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $build/reports/placed_timing.rpt
report_checks -path_delay min -digits 1 >> $build/reports/placed_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/placed_timing.rpt
report_design_area >> $build/reports/placed_timing.rpt
