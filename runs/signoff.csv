name,figure,value
pim_lane,bench_macs_per_cycle,42.667
pim_lane,cell_area_um2,2683.32
pim_lane,core_area_um2,7366.75
pim_lane,die_area_um2,7746.18
pim_lane,excepted_endpoints,0
pim_lane,exceptions,2
pim_lane,hold_slack_ns,0.007132
pim_lane,period_ns,1.111
pim_lane,power_mw,35.1141
pim_lane,setup_slack_ns,0.017791
pim_lane,synth_cells,18203
pim_lane,timed_endpoints,11598
pim_lane,wire_length_um,101258
