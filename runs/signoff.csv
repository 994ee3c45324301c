name,figure,value
channelizer,bench_cycles_per_sample,2
channelizer,cell_area_um2,471076
channelizer,core_area_um2,5.14468e+06
channelizer,die_area_um2,5.18791e+06
channelizer,die_aspect_ratio,4.03429
channelizer,excepted_endpoints,940
channelizer,exceptions,21
channelizer,hold_slack_ns,0.12931
channelizer,max_delays_ns,23.0181
channelizer,period_ns,7.2727
channelizer,power_mw,278.958
channelizer,setup_slack_ns,0.433073
channelizer,synth_cells,17604
channelizer,timed_endpoints,20890
channelizer,wire_length_um,2.39435e+06
lane,bench_cycles_per_sample,2
lane,cell_area_um2,451724
lane,core_area_um2,1.00279e+06
lane,die_area_um2,1.01819e+06
lane,excepted_endpoints,130
lane,exceptions,8
lane,hold_slack_ns,0.069205
lane,max_delays_ns,23.6364
lane,period_ns,7.2727
lane,power_mw,56.8108
lane,setup_slack_ns,0.841665
lane,synth_cells,24860
lane,timed_endpoints,14623
lane,wire_length_um,1.31321e+06
