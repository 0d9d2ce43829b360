name,figure,value
fusion_engine,bench_lane_pixels_per_cycle,1
fusion_engine,cell_area_um2,1.69434e+06
fusion_engine,core_area_um2,4.41831e+06
fusion_engine,die_area_um2,4.51921e+06
fusion_engine,excepted_endpoints,2146
fusion_engine,exceptions,15
fusion_engine,hold_slack_ns,0.042931
fusion_engine,max_delays_ns,52.8125
fusion_engine,period_ns,7.8125
fusion_engine,power_mw,52.9569
fusion_engine,setup_slack_ns,0.136787
fusion_engine,synth_cells,81354
fusion_engine,timed_endpoints,65366
fusion_engine,wire_length_um,5.84266e+06
