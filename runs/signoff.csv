name,figure,value
pim_lane,bench_macs_per_cycle,42.667
pim_lane,cell_area_um2,2681.68
pim_lane,core_area_um2,7366.75
pim_lane,die_area_um2,7746.18
pim_lane,excepted_endpoints,0
pim_lane,exceptions,2
pim_lane,hold_slack_ns,0.003686
pim_lane,period_ns,1.111
pim_lane,power_mw,35.1117
pim_lane,setup_slack_ns,0.015294
pim_lane,synth_cells,18272
pim_lane,timed_endpoints,11598
pim_lane,wire_length_um,101940
valongo_pim,bench_macs_per_cycle,42.667
valongo_pim,cell_area_um2,8019.8
valongo_pim,core_area_um2,96870.7
valongo_pim,die_area_um2,97546.5
valongo_pim,excepted_endpoints,680
valongo_pim,exceptions,26
valongo_pim,hold_slack_ns,0.001217
valongo_pim,max_delays_ns,13.333
valongo_pim,period_ns,1.111
valongo_pim,power_mw,287.823
valongo_pim,setup_slack_ns,0.007618
valongo_pim,synth_cells,33591
valongo_pim,timed_endpoints,56988
valongo_pim,wire_length_um,1.02231e+06
