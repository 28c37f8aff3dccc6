name,figure,value
pue_carrier-base,bench_loop_cycles,20
pue_carrier-base,bench_pass_cycles,256
pue_carrier-base,cell_area_um2,4588.79
pue_carrier-base,core_area_um2,12596.7
pue_carrier-base,die_area_um2,12840.7
pue_carrier-base,excepted_endpoints,0
pue_carrier-base,exceptions,2
pue_carrier-base,hold_slack_ns,0.004251
pue_carrier-base,period_ns,1
pue_carrier-base,power_mw,74.4649
pue_carrier-base,setup_slack_ns,0.028411
pue_carrier-base,synth_cells,26260
pue_carrier-base,timed_endpoints,20484
pue_carrier-base,wire_length_um,174521
