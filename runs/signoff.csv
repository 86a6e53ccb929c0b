name,figure,value
bwr,bench_cycles,5590
bwr,bench_samples_per_cycle,48
bwr,cell_area_um2,16029.8
bwr,core_area_um2,34130.3
bwr,die_area_um2,35028.4
bwr,excepted_endpoints,418
bwr,exceptions,19
bwr,hold_slack_ns,0.006724
bwr,max_delays_ns,0.9645
bwr,period_ns,0.9645
bwr,power_mw,170.517
bwr,setup_slack_ns,0.022327
bwr,synth_cells,100905
bwr,timed_endpoints,61926
bwr,wire_length_um,626055
