name,figure,value
iora_pue-baseroute,bench_loop_cycles,20
iora_pue-baseroute,bench_pass_cycles,256
iora_pue-baseroute,cell_area_um2,4251.44
iora_pue-baseroute,core_area_um2,125399
iora_pue-baseroute,die_area_um2,127091
iora_pue-baseroute,excepted_endpoints,24
iora_pue-baseroute,exceptions,6
iora_pue-baseroute,hold_slack_ns,-0.043151
iora_pue-baseroute,max_delays_ns,0.5
iora_pue-baseroute,period_ns,1
iora_pue-baseroute,power_mw,23.2392
iora_pue-baseroute,setup_slack_ns,-0.356909
iora_pue-baseroute,synth_cells,26474
iora_pue-baseroute,timed_endpoints,19210
iora_pue-baseroute,wire_length_um,674308
pue_carrier-base,bench_loop_cycles,20
pue_carrier-base,bench_pass_cycles,256
pue_carrier-base,cell_area_um2,4587.79
pue_carrier-base,core_area_um2,12573.8
pue_carrier-base,die_area_um2,12817.3
pue_carrier-base,excepted_endpoints,0
pue_carrier-base,exceptions,2
pue_carrier-base,hold_slack_ns,0.008879
pue_carrier-base,period_ns,1
pue_carrier-base,power_mw,74.3893
pue_carrier-base,setup_slack_ns,0.016595
pue_carrier-base,synth_cells,26222
pue_carrier-base,timed_endpoints,20356
pue_carrier-base,wire_length_um,175046
pue_carrier-narrow,bench_loop_cycles,20
pue_carrier-narrow,bench_pass_cycles,256
pue_carrier-narrow,cell_area_um2,4516.33
pue_carrier-narrow,core_area_um2,11734
pue_carrier-narrow,die_area_um2,11969.1
pue_carrier-narrow,excepted_endpoints,0
pue_carrier-narrow,exceptions,2
pue_carrier-narrow,hold_slack_ns,0.008979
pue_carrier-narrow,period_ns,1
pue_carrier-narrow,power_mw,74.5162
pue_carrier-narrow,setup_slack_ns,0.028189
pue_carrier-narrow,synth_cells,26222
pue_carrier-narrow,timed_endpoints,20356
pue_carrier-narrow,wire_length_um,183771
