source [file join [file dirname [info script]] session.tcl]
read_db $build/5_3_lane_clock.odb

# FILL
# Fillers of both flavours, so that every gap can match the implant of its neighbours. They have
# no pins and leave the routed wires as they are. Decap cells stay out because, placed after
# routing, they can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

write_db $build/5_4_fill.odb
