name,figure,value
fusion_engine,bench_full_rate_from_ns,284611
fusion_engine,bench_full_rate_group_share,0.9209
fusion_engine,bench_full_rate_to_ns,319358
fusion_engine,bench_full_rate_word_share,0.9209
fusion_engine,bench_lane_pixels_per_cycle,1
fusion_engine,cell_area_um2,1.69569e+06
fusion_engine,core_area_um2,4.4191e+06
fusion_engine,die_area_um2,4.52004e+06
fusion_engine,excepted_endpoints,2150
fusion_engine,exceptions,15
fusion_engine,hold_slack_ns,0.039684
fusion_engine,max_delays_ns,52.8125
fusion_engine,period_ns,7.8125
fusion_engine,power_mw,208.335
fusion_engine,setup_slack_ns,0.17329
fusion_engine,synth_cells,81545
fusion_engine,timed_endpoints,65372
fusion_engine,wire_length_um,5.86994e+06
fusion_engine_140,bench_full_rate_from_ns,266172
fusion_engine_140,bench_full_rate_group_share,0.9209
fusion_engine_140,bench_full_rate_to_ns,297939
fusion_engine_140,bench_full_rate_word_share,0.9209
fusion_engine_140,bench_lane_pixels_per_cycle,1
fusion_engine_140,cell_area_um2,1.71462e+06
fusion_engine_140,core_area_um2,4.4191e+06
fusion_engine_140,die_area_um2,4.52004e+06
fusion_engine_140,excepted_endpoints,2150
fusion_engine_140,exceptions,15
fusion_engine_140,hold_slack_ns,0.018187
fusion_engine_140,max_delays_ns,59.2857
fusion_engine_140,period_ns,7.14286
fusion_engine_140,power_mw,228.375
fusion_engine_140,setup_slack_ns,0.059392
fusion_engine_140,synth_cells,81713
fusion_engine_140,timed_endpoints,65372
fusion_engine_140,wire_length_um,6.14308e+06
fusion_engine_respin,bench_full_rate_from_ns,284611
fusion_engine_respin,bench_full_rate_group_share,0.9209
fusion_engine_respin,bench_full_rate_to_ns,319358
fusion_engine_respin,bench_full_rate_word_share,0.9209
fusion_engine_respin,bench_lane_pixels_per_cycle,1
fusion_engine_respin,cell_area_um2,1.69569e+06
fusion_engine_respin,core_area_um2,4.4191e+06
fusion_engine_respin,die_area_um2,4.52004e+06
fusion_engine_respin,excepted_endpoints,2154
fusion_engine_respin,exceptions,15
fusion_engine_respin,hold_slack_ns,0.039684
fusion_engine_respin,max_delays_ns,52.8125
fusion_engine_respin,period_ns,7.8125
fusion_engine_respin,power_mw,208.389
fusion_engine_respin,setup_slack_ns,0.173289
fusion_engine_respin,synth_cells,81601
fusion_engine_respin,timed_endpoints,65378
fusion_engine_respin,wire_length_um,5.8826e+06
