source [file join [file dirname [info script]] session.tcl]
read_db $build/5_2_detail_route.odb

# FILL
# Filler cells have no pins, so the routed wires stay as they are. Decap cells are left out
# because, placed after routing, they can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db $build/5_3_fill.odb
