name,figure,value
carpinus_det,bench_cycles,97371
carpinus_det,bench_first_llr_cycles_full,542
carpinus_det,bench_first_llr_cycles_short,422
carpinus_det,bench_llr_per_kcycle,7979
carpinus_det,bench_llr_per_kcycle_staggered,7941
carpinus_det,bench_window_from_ns,3402.2
carpinus_det,bench_window_to_ns,43492.6
carpinus_det,cell_area_um2,3088.19
carpinus_det,core_area_um2,172895
carpinus_det,die_area_um2,173507
carpinus_det,excepted_endpoints,778
carpinus_det,exceptions,15
carpinus_det,hold_slack_ns,0.003363
carpinus_det,max_delays_ns,13.111
carpinus_det,period_ns,1.111
carpinus_det,power_mw,342.686
carpinus_det,setup_slack_ns,0.08329
carpinus_det,synth_cells,18064
carpinus_det,timed_endpoints,27455
carpinus_det,wire_length_um,334127
det_part,bench_cycles,97371
det_part,bench_first_llr_cycles_full,542
det_part,bench_first_llr_cycles_short,422
det_part,bench_llr_per_kcycle,7979
det_part,bench_llr_per_kcycle_staggered,7941
det_part,bench_window_from_ns,3402.2
det_part,bench_window_to_ns,43492.6
det_part,cell_area_um2,4559.18
det_part,core_area_um2,15702.7
det_part,die_area_um2,16284.5
det_part,excepted_endpoints,0
det_part,exceptions,5
det_part,hold_slack_ns,0.004111
det_part,period_ns,1.111
det_part,power_mw,41.3572
det_part,setup_slack_ns,0.090449
det_part,synth_cells,28570
det_part,timed_endpoints,33223
det_part,wire_length_um,191150
