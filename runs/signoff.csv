name,figure,value
kokyu_fst,bench_frame_cycles,8672
kokyu_fst,bench_lanes,6
kokyu_fst,bench_latency_cycles,1070
kokyu_fst,cell_area_um2,1.15388e+06
kokyu_fst,core_area_um2,3.75149e+06
kokyu_fst,die_area_um2,4.04039e+06
kokyu_fst,excepted_endpoints,5332
kokyu_fst,exceptions,21
kokyu_fst,frame_overhead_cycles,992
kokyu_fst,hold_slack_ns,0.055685
kokyu_fst,max_delays_ns,17.272
kokyu_fst,period_ns,7.272
kokyu_fst,power_mw,97.6609
kokyu_fst,setup_slack_ns,0.263069
kokyu_fst,synth_cells,59949
kokyu_fst,timed_endpoints,44509
kokyu_fst,wire_length_um,5.32759e+06
