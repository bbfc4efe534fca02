name,figure,value
psc,bench_cycles,3090
psc,bench_pixels_per_cycle,1.985
psc,bench_pixels_per_cycle_four,0.802
psc,cell_area_um2,8163.84
psc,core_area_um2,29392.7
psc,die_area_um2,30935.8
psc,die_aspect,1.6
psc,excepted_endpoints,0
psc,exceptions,2
psc,hold_slack_ns,0.012011
psc,period_ns,0.941
psc,power_mw,70.3555
psc,setup_slack_ns,0.040161
psc,synth_cells,53080
psc,timed_endpoints,33196
psc,wire_length_um,380072
psc_black,bench_cycles,6177
psc_black,bench_pixels_per_cycle,1.985
psc_black,bench_pixels_per_cycle_four,0.802
psc_black,cell_area_um2,8243.9
psc_black,core_area_um2,29392.7
psc_black,die_area_um2,30935.8
psc_black,die_aspect,1.6
psc_black,excepted_endpoints,0
psc_black,exceptions,2
psc_black,hold_slack_ns,0.012011
psc_black,period_ns,0.941
psc_black,power_mw,70.2438
psc_black,setup_slack_ns,0.020233
psc_black,synth_cells,53206
psc_black,timed_endpoints,33380
psc_black,wire_length_um,390122
psc_fast,bench_cycles,6177
psc_fast,bench_pixels_per_cycle,1.985
psc_fast,bench_pixels_per_cycle_four,0.802
psc_fast,cell_area_um2,8359.47
psc_fast,core_area_um2,29392.7
psc_fast,die_area_um2,30935.8
psc_fast,die_aspect,1.6
psc_fast,excepted_endpoints,0
psc_fast,exceptions,2
psc_fast,hold_slack_ns,0.010862
psc_fast,period_ns,0.833
psc_fast,power_mw,76.3881
psc_fast,setup_slack_ns,0.020508
psc_fast,synth_cells,53206
psc_fast,timed_endpoints,33380
psc_fast,wire_length_um,378028
