# LANE PORT BUDGETS
# The one rebudget from flat timing (specification, section Ports). Sign-off and the hand-off views read this
# file after pim_lane.sdc. The flow still builds the lane against the first cut, because a lane built against
# these budgets places differently from global placement on, and every top stage would then start again.
set outside [at_mean_arrival clk]

# BUS INTERFACE
# The top's part on op_group alone leaves the lane less than its own part, so op_group keeps the lane's part
# with the op_code group, and op_sample gets the lane's part less 10 ps.
set_input_delay {*}$outside -max 670 [get_ports {bcast_valid bcast_kind}]
set_input_delay {*}$outside -max 460 [get_ports {bcast_data[*]}]
set_input_delay {*}$outside -max 640 [get_ports {op_code[*] op_row[*] op_half op_group[*]}]
set_input_delay {*}$outside -max 750 [get_ports {op_sample[*]}]
set_input_delay {*}$outside -max 780 [get_ports {op_first op_part}]
set_input_delay {*}$outside -min 25 [get_ports {bcast_* op_*}]
set_output_delay {*}$outside -max 720 [get_ports {drain_*}]
set_output_delay {*}$outside -min 0 [get_ports {drain_*}]

# CONTROL AND SCAN
# lane_id and scan_en keep the first cut from pim_lane.sdc.
set_input_delay {*}$outside -max 440 [get_ports rst_n]
set_input_delay {*}$outside -max 640 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_in}]
set_output_delay {*}$outside -max 800 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
