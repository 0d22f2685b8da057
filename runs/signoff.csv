name,figure,value
mud,bench_cycles_per_prb,1919.6
mud,bench_cycles_per_re,11.981
mud,bench_cycles_per_re_s1,39.991
mud,bench_cycles_per_re_s3,13.247
mud,bench_full_end_ns,7057.53
mud,bench_full_start_ns,1858.62
mud,bench_stall_end_ns,9227.58
mud,bench_stall_start_ns,7376.19
mud,cell_area_um2,23217.6
mud,core_area_um2,49143.9
mud,die_area_um2,50441
mud,excepted_endpoints,104
mud,exceptions,14
mud,hold_slack_ns,0.001613
mud,max_delays_ns,0.9042
mud,outline_aspect,5
mud,period_ns,0.9042
mud,power_mw,122.009
mud,setup_slack_ns,0.000234
mud,synth_cells,143786
mud,timed_endpoints,83421
mud,wire_length_um,1.50631e+06
