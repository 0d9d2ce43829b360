name,figure,value
fusion_engine,bench_lane_pixels_per_cycle,1
fusion_engine,cell_area_um2,1.70289e+06
fusion_engine,core_area_um2,4.4191e+06
fusion_engine,die_area_um2,4.52004e+06
fusion_engine,excepted_endpoints,2146
fusion_engine,exceptions,15
fusion_engine,hold_slack_ns,0.05937
fusion_engine,max_delays_ns,52.8125
fusion_engine,period_ns,7.8125
fusion_engine,power_mw,52.4238
fusion_engine,setup_slack_ns,0.27796
fusion_engine,synth_cells,81457
fusion_engine,timed_endpoints,65372
fusion_engine,wire_length_um,5.76622e+06
