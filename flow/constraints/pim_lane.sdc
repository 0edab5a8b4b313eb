source /opt/signoff/sdc.tcl

set bus_inputs [get_ports {bcast_* op_*}]
set bus_outputs [get_ports {drain_*}]
set control_inputs [get_ports {rst_n lane_id[*] scan_en scan_in}]

# CLOCK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT ELECTRICAL
# The timing views are written without a driver on clk, because write_timing_model would add its delay to every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $bus_inputs $control_inputs]
if {!([info exists ::lane_views] && $::lane_views)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

# MODE
# Sign-off holds scan_en low in this mode. The flow leaves it free, so that the shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# BUS INTERFACE
# Inputs come from the column station's registers and outputs go to them, both 350 ps from the mean clock arrival.
# An input changes no earlier than 25 ps after the mean arrival, which the station register's clock-to-output
# (about 30 ps at FF) covers. Flat timing holds the top to it.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 350 $bus_inputs
set_input_delay {*}$outside -min 25 $bus_inputs
set_output_delay {*}$outside -max 350 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# CONTROL AND SCAN
# lane_id is tied at the top and never switches. It gets the bus budget, which bounds its path to the lane number
# register without an exception.
set_input_delay {*}$outside -max 350 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 350 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
