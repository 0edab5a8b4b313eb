source [file join [file dirname [info script]] session.tcl]
source $project/flow/scripts/picture.tcl

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_4_detail_place"}]
read_db $build/$stage.odb
write_picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : [file join $project runs valongo_pim valongo_pim_placed.png]}]
