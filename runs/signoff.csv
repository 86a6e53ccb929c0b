name,figure,value
bwr,bench_cycles,5590
bwr,bench_samples_per_cycle,48
bwr,cell_area_um2,16033.3
bwr,core_area_um2,34130.3
bwr,die_area_um2,35028.4
bwr,excepted_endpoints,416
bwr,exceptions,19
bwr,hold_slack_ns,0.010391
bwr,max_delays_ns,0.9645
bwr,period_ns,0.9645
bwr,power_mw,170.528
bwr,setup_slack_ns,0.019015
bwr,synth_cells,100905
bwr,timed_endpoints,61946
bwr,wire_length_um,613650
