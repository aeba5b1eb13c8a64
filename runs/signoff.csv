name,figure,value
cabac_lane,bench_dec_bins_per_lane_cycle,1.21
cabac_lane,bench_enc_bins_per_lane_cycle,1.734
cabac_lane,bench_enc_gbins_per_s,6.244
cabac_lane,cell_area_um2,1933.89
cabac_lane,core_area_um2,5553.81
cabac_lane,die_area_um2,5668.7
cabac_lane,excepted_endpoints,0
cabac_lane,exceptions,3
cabac_lane,hold_slack_ns,0.006891
cabac_lane,period_ns,1.111
cabac_lane,power_mw,26.7283
cabac_lane,setup_slack_ns,0.002119
cabac_lane,synth_cells,13739
cabac_lane,timed_endpoints,9096
cabac_lane,wire_length_um,93380.1
