name,figure,value
bwr,bench_cycles,5596
bwr,bench_samples_per_cycle,48
bwr,cell_area_um2,16099.4
bwr,core_area_um2,34130.3
bwr,die_area_um2,35028.4
bwr,excepted_endpoints,418
bwr,exceptions,19
bwr,hold_slack_ns,0.008542
bwr,max_delays_ns,0.9645
bwr,period_ns,0.9645
bwr,power_mw,170.944
bwr,setup_slack_ns,0.002262
bwr,synth_cells,101158
bwr,timed_endpoints,62532
bwr,wire_length_um,657739
