name,figure,value
channelizer,bench_cycles_per_sample,2
channelizer,cell_area_um2,425001
channelizer,core_area_um2,5.14468e+06
channelizer,die_area_um2,5.18791e+06
channelizer,die_aspect_ratio,4.03429
channelizer,excepted_endpoints,998
channelizer,exceptions,21
channelizer,hold_slack_ns,0.120104
channelizer,max_delays_ns,23.0181
channelizer,period_ns,7.2727
channelizer,power_mw,227.551
channelizer,setup_slack_ns,0.361466
channelizer,synth_cells,11897
channelizer,timed_endpoints,21236
channelizer,wire_length_um,2.02823e+06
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
lane,cell_area_um2,410107
lane,core_area_um2,1.00279e+06
lane,die_area_um2,1.01819e+06
lane,excepted_endpoints,130
lane,exceptions,8
lane,hold_slack_ns,0.074765
lane,max_delays_ns,23.6364
lane,period_ns,7.2727
lane,power_mw,46.4381
lane,setup_slack_ns,0.605513
lane,synth_cells,19047
lane,timed_endpoints,14775
lane,wire_length_um,1.19142e+06
