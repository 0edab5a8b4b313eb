source [file join [file dirname [info script]] settings.tcl]
source $project_root/flow/scripts/scan_swap.tcl

read_lane $build_dir/2_3_pdn.odb

swap_scan_flops
global_connect

save_stage 2_4_scan
