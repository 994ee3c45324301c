name,figure,value
channelizer,bench_cycles_per_sample,2
channelizer,cell_area_um2,431631
channelizer,core_area_um2,5.14468e+06
channelizer,die_area_um2,5.18791e+06
channelizer,die_aspect_ratio,4.03429
channelizer,excepted_endpoints,997
channelizer,exceptions,21
channelizer,hold_slack_ns,0.120208
channelizer,max_delays_ns,23.0181
channelizer,period_ns,7.2727
channelizer,power_mw,227.972
channelizer,setup_slack_ns,0.480357
channelizer,synth_cells,12012
channelizer,timed_endpoints,20916
channelizer,wire_length_um,2.17031e+06
channelizer_150,bench_cycles_per_sample,2
channelizer_150,cell_area_um2,431631
channelizer_150,core_area_um2,5.14468e+06
channelizer_150,die_area_um2,5.18791e+06
channelizer_150,die_aspect_ratio,4.03429
channelizer_150,excepted_endpoints,997
channelizer_150,exceptions,21
channelizer_150,hold_slack_ns,0.120208
channelizer_150,max_delays_ns,21.2
channelizer_150,period_ns,6.6667
channelizer_150,power_mw,246.861
channelizer_150,setup_slack_ns,0.480357
channelizer_150,synth_cells,12012
channelizer_150,timed_endpoints,20916
channelizer_150,wire_length_um,2.17031e+06
channelizer_eco,bench_cycles_per_sample,2
channelizer_eco,cell_area_um2,434333
channelizer_eco,core_area_um2,5.14468e+06
channelizer_eco,die_area_um2,5.18791e+06
channelizer_eco,die_aspect_ratio,4.03429
channelizer_eco,excepted_endpoints,1006
channelizer_eco,exceptions,21
channelizer_eco,hold_slack_ns,0.120551
channelizer_eco,max_delays_ns,23.0181
channelizer_eco,period_ns,7.2727
channelizer_eco,power_mw,226.973
channelizer_eco,setup_slack_ns,0.452957
channelizer_eco,synth_cells,11887
channelizer_eco,timed_endpoints,21240
channelizer_eco,wire_length_um,2.1368e+06
lane,bench_cycles_per_sample,2
lane,cell_area_um2,412448
lane,core_area_um2,1.00279e+06
lane,die_area_um2,1.01819e+06
lane,excepted_endpoints,130
lane,exceptions,8
lane,hold_slack_ns,0.11846
lane,max_delays_ns,23.6364
lane,period_ns,7.2727
lane,power_mw,46.2613
lane,setup_slack_ns,1.26234
lane,synth_cells,19207
lane,timed_endpoints,14775
lane,wire_length_um,1.22115e+06
lane_150,bench_cycles_per_sample,2
lane_150,cell_area_um2,412448
lane_150,core_area_um2,1.00279e+06
lane_150,die_area_um2,1.01819e+06
lane_150,excepted_endpoints,130
lane_150,exceptions,8
lane_150,hold_slack_ns,0.11846
lane_150,max_delays_ns,23.3333
lane_150,period_ns,6.6667
lane_150,power_mw,50.0982
lane_150,setup_slack_ns,0.674535
lane_150,synth_cells,19207
lane_150,timed_endpoints,14775
lane_150,wire_length_um,1.22115e+06
