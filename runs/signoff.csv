name,figure,value
ibf,bench_coef_wait_pclk,193
ibf,bench_cycles_per_bunch,31.966
ibf,bench_idle_end_ns,51839
ibf,bench_idle_start_ns,42273
ibf,bench_latency_ns,476
ibf,bench_load_end_ns,81103
ibf,bench_load_start_ns,41273
ibf,cell_area_um2,772856
ibf,core_area_um2,2.32501e+06
ibf,die_area_um2,2.39351e+06
ibf,excepted_endpoints,4794
ibf,exceptions,22
ibf,hold_slack_ns,0.076036
ibf,max_delays_ns,90.94
ibf,period_ns,7.14
ibf,power_mw,73.0903
ibf,setup_slack_ns,0.282201
ibf,synth_cells,42778
ibf,timed_endpoints,19263
ibf,wire_length_um,2.33063e+06
ibf-eco1,bench_coef_wait_pclk,193
ibf-eco1,bench_cycles_per_bunch,31.966
ibf-eco1,bench_idle_end_ns,51839
ibf-eco1,bench_idle_start_ns,42273
ibf-eco1,bench_latency_ns,476
ibf-eco1,bench_load_end_ns,81103
ibf-eco1,bench_load_start_ns,41273
ibf-eco1,cell_area_um2,789235
ibf-eco1,core_area_um2,2.32501e+06
ibf-eco1,die_area_um2,2.39351e+06
ibf-eco1,excepted_endpoints,4914
ibf-eco1,exceptions,22
ibf-eco1,hold_slack_ns,0.070224
ibf-eco1,max_delays_ns,90.94
ibf-eco1,period_ns,7.14
ibf-eco1,power_mw,75.492
ibf-eco1,setup_slack_ns,0.369219
ibf-eco1,synth_cells,42690
ibf-eco1,timed_endpoints,20310
ibf-eco1,wire_length_um,2.37951e+06
ibf-g150,bench_coef_wait_pclk,181
ibf-g150,bench_cycles_per_bunch,31.979
ibf-g150,bench_idle_end_ns,49339
ibf-g150,bench_idle_start_ns,39774
ibf-g150,bench_latency_ns,452.2
ibf-g150,bench_load_end_ns,77842
ibf-g150,bench_load_start_ns,38774
ibf-g150,cell_area_um2,785361
ibf-g150,core_area_um2,2.32501e+06
ibf-g150,die_area_um2,2.39351e+06
ibf-g150,excepted_endpoints,4782
ibf-g150,exceptions,22
ibf-g150,hold_slack_ns,0.055392
ibf-g150,max_delays_ns,90.46
ibf-g150,period_ns,6.66
ibf-g150,power_mw,74.2032
ibf-g150,setup_slack_ns,0.288015
ibf-g150,synth_cells,42778
ibf-g150,timed_endpoints,19245
ibf-g150,wire_length_um,2.35384e+06
