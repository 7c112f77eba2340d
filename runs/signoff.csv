name,figure,value
det_part,bench_cycles,97371
det_part,bench_llr_per_kcycle,7979
det_part,bench_llr_per_kcycle_staggered,7941
det_part,bench_window_from_ns,3402.2
det_part,bench_window_to_ns,43492.6
det_part,cell_area_um2,4588.85
det_part,core_area_um2,16462.5
det_part,die_area_um2,17056
det_part,excepted_endpoints,0
det_part,exceptions,5
det_part,hold_slack_ns,0.007773
det_part,period_ns,1.111
det_part,power_mw,41.2503
det_part,setup_slack_ns,0.055545
det_part,synth_cells,27421
det_part,timed_endpoints,30865
det_part,wire_length_um,175683
