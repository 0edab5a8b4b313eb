source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_lane_corners $build_dir/5_3_eco.odb
set_dont_use $dont_use_cells

# FILL
# Filler cells of both Vt go in after routing, since rows take the implant of their neighbours.
# They have no pins, so the wires stay as they are.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# FINAL DATABASE
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# PARASITICS
# ASAP7 has one extraction rule set, so both corners share one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef

# TIMING ON EXTRACTED WIRES
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $project_root/flow/constraints/pim_lane.sdc
report_stage 6_final
