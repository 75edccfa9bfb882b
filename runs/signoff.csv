name,figure,value
fhg_lane,bench_fabric_in_load_pct,56.2
fhg_lane,bench_fabric_out_load_pct,56.2
fhg_lane,bench_lane_iq_mbps,1843.2
fhg_lane,cell_area_um2,1.03955e+06
fhg_lane,core_area_um2,2.79684e+06
fhg_lane,die_area_um2,2.83953e+06
fhg_lane,excepted_endpoints,2556
fhg_lane,exceptions,22
fhg_lane,hold_slack_ns,0.096338
fhg_lane,max_delays_ns,8.138
fhg_lane,period_ns,8.138
fhg_lane,power_mw,65.3791
fhg_lane,setup_slack_ns,0.423011
fhg_lane,synth_cells,47877
fhg_lane,timed_endpoints,45113
fhg_lane,wire_length_um,3.3637e+06
fhg_lane_eco1,bench_fabric_in_load_pct,56.2
fhg_lane_eco1,bench_fabric_out_load_pct,56.2
fhg_lane_eco1,bench_lane_iq_mbps,1843.2
fhg_lane_eco1,cell_area_um2,1.02797e+06
fhg_lane_eco1,core_area_um2,2.75152e+06
fhg_lane_eco1,die_area_um2,2.79386e+06
fhg_lane_eco1,excepted_endpoints,266
fhg_lane_eco1,exceptions,22
fhg_lane_eco1,hold_slack_ns,0.057459
fhg_lane_eco1,max_delays_ns,8.138
fhg_lane_eco1,period_ns,8.138
fhg_lane_eco1,power_mw,64.7917
fhg_lane_eco1,setup_slack_ns,0.277196
fhg_lane_eco1,synth_cells,47651
fhg_lane_eco1,timed_endpoints,44250
fhg_lane_eco1,wire_length_um,3.38553e+06
fhg_top,bench_fabric_in_load_pct,56.2
fhg_top,bench_fabric_out_load_pct,56.2
fhg_top,bench_lane_iq_mbps,1843.2
fhg_top,cell_area_um2,986549
fhg_top,core_area_um2,1.50324e+07
fhg_top,die_area_um2,1.51669e+07
fhg_top,excepted_endpoints,64
fhg_top,exceptions,12
fhg_top,hold_slack_ns,0.173844
fhg_top,max_delays_ns,8.138
fhg_top,period_ns,8.138
fhg_top,power_mw,331.943
fhg_top,setup_slack_ns,0.059307
fhg_top,synth_cells,33937
fhg_top,timed_endpoints,39448
fhg_top,wire_length_um,7.55582e+06
fhg_top_eco1,bench_fabric_in_load_pct,56.2
fhg_top_eco1,bench_fabric_out_load_pct,56.2
fhg_top_eco1,bench_lane_iq_mbps,1843.2
fhg_top_eco1,cell_area_um2,979669
fhg_top_eco1,core_area_um2,1.4821e+07
fhg_top_eco1,die_area_um2,1.49545e+07
fhg_top_eco1,excepted_endpoints,64
fhg_top_eco1,exceptions,12
fhg_top_eco1,hold_slack_ns,0.167795
fhg_top_eco1,max_delays_ns,8.138
fhg_top_eco1,period_ns,8.138
fhg_top_eco1,power_mw,329.07
fhg_top_eco1,setup_slack_ns,0.107313
fhg_top_eco1,synth_cells,33644
fhg_top_eco1,timed_endpoints,39348
fhg_top_eco1,wire_length_um,7.47505e+06
