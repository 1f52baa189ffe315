name,figure,value
marialite_ts,bench_cycles,76279
marialite_ts,bench_lane_load_pct,99.79
marialite_ts,bench_lost_words,0
marialite_ts,bench_max_frame_gap,0
marialite_ts,bench_max_skew_words,6.62
marialite_ts,bench_max_slot_turn,3
marialite_ts,bench_page_end_frames,8
marialite_ts,bench_unspread_lost_words,4480
marialite_ts,cell_area_um2,1.09234e+06
marialite_ts,core_area_um2,4.83485e+06
marialite_ts,die_area_um2,4.9296e+06
marialite_ts,excepted_endpoints,1296
marialite_ts,exceptions,20
marialite_ts,hold_slack_ns,0.097483
marialite_ts,max_delays_ns,4
marialite_ts,period_ns,8.696
marialite_ts,power_mw,52.2505
marialite_ts,setup_slack_ns,0.423137
marialite_ts,synth_cells,47223
marialite_ts,timed_endpoints,48511
marialite_ts,wire_length_um,3.23849e+06
marialite_ts-eco1,bench_cycles,76287
marialite_ts-eco1,bench_lane_load_pct,99.79
marialite_ts-eco1,bench_lost_words,0
marialite_ts-eco1,bench_max_frame_gap,0
marialite_ts-eco1,bench_max_skew_words,6.62
marialite_ts-eco1,bench_max_slot_turn,3
marialite_ts-eco1,bench_page_end_frames,8
marialite_ts-eco1,bench_unspread_lost_words,4480
marialite_ts-eco1,cell_area_um2,1.08982e+06
marialite_ts-eco1,core_area_um2,4.83485e+06
marialite_ts-eco1,die_area_um2,4.9296e+06
marialite_ts-eco1,excepted_endpoints,1280
marialite_ts-eco1,exceptions,20
marialite_ts-eco1,hold_slack_ns,0.099451
marialite_ts-eco1,max_delays_ns,4
marialite_ts-eco1,period_ns,8.696
marialite_ts-eco1,power_mw,52.6451
marialite_ts-eco1,setup_slack_ns,0.165234
marialite_ts-eco1,synth_cells,47028
marialite_ts-eco1,timed_endpoints,48477
marialite_ts-eco1,wire_length_um,3.25908e+06
