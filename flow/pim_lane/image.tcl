source [file join [file dirname [info script]] settings.tcl]
source $project_root/flow/scripts/picture.tcl

read_db $build_dir/final.odb
write_picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$project_root/runs/pim_lane/pim_lane_routed.png"}] 400
