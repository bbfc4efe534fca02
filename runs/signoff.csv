name,figure,value
psc,bench_cycles,3090
psc,bench_pixels_per_cycle,1.985
psc,bench_pixels_per_cycle_four,0.802
psc,cell_area_um2,8131.22
psc,core_area_um2,29392.7
psc,die_area_um2,30935.8
psc,excepted_endpoints,0
psc,exceptions,2
psc,hold_slack_ns,0.003759
psc,period_ns,0.941
psc,power_mw,70.4548
psc,setup_slack_ns,0.006881
psc,synth_cells,53075
psc,timed_endpoints,33192
psc,wire_length_um,380444
