name,figure,value
cabac_lane,cell_area_um2,1804.54
cabac_lane,core_area_um2,5553.81
cabac_lane,die_area_um2,5668.7
cabac_lane,excepted_endpoints,0
cabac_lane,exceptions,3
cabac_lane,hold_slack_ns,0.007859
cabac_lane,period_ns,1.111
cabac_lane,power_mw,16.909
cabac_lane,setup_slack_ns,0.018523
cabac_lane,synth_cells,13745
cabac_lane,timed_endpoints,9108
cabac_lane,wire_length_um,88288.6
livenza_cabac,bench_dec_bins_per_lane_cycle,1.21
livenza_cabac,bench_enc_bins_per_lane_cycle,1.734
livenza_cabac,bench_enc_gbins_per_s,6.244
livenza_cabac,cell_area_um2,1306.43
livenza_cabac,core_area_um2,31660.8
livenza_cabac,die_area_um2,32481.9
livenza_cabac,excepted_endpoints,2518
livenza_cabac,exceptions,15
livenza_cabac,hold_slack_ns,0.007051
livenza_cabac,max_delays_ns,13.611
livenza_cabac,period_ns,1.111
livenza_cabac,power_mw,72.1338
livenza_cabac,setup_slack_ns,0.054097
livenza_cabac,synth_cells,6705
livenza_cabac,timed_endpoints,10064
livenza_cabac,wire_length_um,152527
livenza_cabac_a1,bench_dec_bins_per_lane_cycle,1.21
livenza_cabac_a1,bench_enc_bins_per_lane_cycle,1.734
livenza_cabac_a1,bench_enc_gbins_per_s,6.244
livenza_cabac_a1,cell_area_um2,1306.43
livenza_cabac_a1,core_area_um2,31660.8
livenza_cabac_a1,die_area_um2,32481.9
livenza_cabac_a1,excepted_endpoints,2524
livenza_cabac_a1,exceptions,15
livenza_cabac_a1,hold_slack_ns,0.007985
livenza_cabac_a1,max_delays_ns,13.611
livenza_cabac_a1,period_ns,1.111
livenza_cabac_a1,power_mw,72.1386
livenza_cabac_a1,setup_slack_ns,0.053235
livenza_cabac_a1,synth_cells,6678
livenza_cabac_a1,timed_endpoints,10074
livenza_cabac_a1,wire_length_um,155631
