name,figure,value
kokyu_fst,bench_frame_cycles,8683
kokyu_fst,bench_lanes,6
kokyu_fst,bench_latency_cycles,1070
kokyu_fst,cell_area_um2,1.12049e+06
kokyu_fst,core_area_um2,3.75149e+06
kokyu_fst,die_area_um2,4.04039e+06
kokyu_fst,excepted_endpoints,5108
kokyu_fst,exceptions,21
kokyu_fst,frame_overhead_cycles,1003
kokyu_fst,hold_slack_ns,0.066706
kokyu_fst,max_delays_ns,17.272
kokyu_fst,period_ns,7.272
kokyu_fst,power_mw,95.9035
kokyu_fst,setup_slack_ns,0.144161
kokyu_fst,synth_cells,59177
kokyu_fst,timed_endpoints,43770
kokyu_fst,wire_length_um,4.72243e+06
