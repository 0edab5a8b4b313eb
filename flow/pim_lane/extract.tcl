source [file join [file dirname [info script]] settings.tcl]

# A session of its own, since extract_parasitics drops the router's patches from the database it runs on.
read_lane $build_dir/5_2_detail_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_detail_route.spef
