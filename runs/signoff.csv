name,figure,value
kokyu_fst,bench_frame_cycles,8672
kokyu_fst,bench_lanes,6
kokyu_fst,bench_latency_cycles,1070
kokyu_fst,cell_area_um2,1.08898e+06
kokyu_fst,core_area_um2,3.69019e+06
kokyu_fst,die_area_um2,3.97663e+06
kokyu_fst,excepted_endpoints,5004
kokyu_fst,exceptions,21
kokyu_fst,frame_overhead_cycles,992
kokyu_fst,hold_slack_ns,0.045196
kokyu_fst,max_delays_ns,17.272
kokyu_fst,period_ns,7.272
kokyu_fst,power_mw,94.5601
kokyu_fst,setup_slack_ns,0.303913
kokyu_fst,synth_cells,56916
kokyu_fst,timed_endpoints,42281
kokyu_fst,wire_length_um,4.90383e+06
