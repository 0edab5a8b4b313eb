source [file join [file dirname [info script]] settings.tcl]
source $project_root/flow/scripts/scan_stitch.tcl

read_lane $build_dir/2_4_scan.odb
set_placement_rc
set_dont_use $dont_use_cells

# TIES
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H

# GLOBAL PLACEMENT
global_placement -skip_io -density $place_density
place_lane_pins

# The port buffers go in before the second placement, so that they are spread under the bus strip's
# density limit. Added after it, they were legalized into the first rows behind the pins at over
# 95% and detailed routing could not clear the markers there.
estimate_parasitics -placement
buffer_ports
global_placement -timing_driven -density $place_density

# SCAN CHAIN
stitch_scan_chains [list [dict create in scan_in out scan_out enable scan_en flops {}]]

# The chain's ports are joined after buffer_ports, so they get their buffers here. Without one,
# scan_in reached the first SI straight from the pin and missed hold at SS by 6 ps.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach port {scan_in scan_out} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]] \
    -location $location -buffer_name ${port}_buffer
}

# Placement buffers and ties join the supply nets
global_connect

# FLOW CHECKS
source $project_root/flow/pim_lane/check_flow.tcl

save_stage 3_1_global_place
