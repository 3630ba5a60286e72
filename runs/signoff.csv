name,figure,value
laurel_corr,bench_cycles_per_sample_set,600
laurel_corr,cell_area_um2,859381
laurel_corr,core_area_um2,1.86798e+06
laurel_corr,die_area_um2,1.92698e+06
laurel_corr,excepted_endpoints,0
laurel_corr,exceptions,3
laurel_corr,hold_slack_ns,0.043582
laurel_corr,period_ns,8.68
laurel_corr,power_mw,14.1937
laurel_corr,setup_slack_ns,1.04887
laurel_corr,synth_cells,44469
laurel_corr,timed_endpoints,33548
laurel_corr,wire_length_um,2.94361e+06
laurel_hrx,bench_cycles_per_sample_set,600
laurel_hrx,cell_area_um2,272318
laurel_hrx,core_area_um2,1.65812e+07
laurel_hrx,die_area_um2,1.67703e+07
laurel_hrx,excepted_endpoints,1322
laurel_hrx,exceptions,5
laurel_hrx,hold_slack_ns,0.05273
laurel_hrx,max_delays_ns,48.68
laurel_hrx,period_ns,8.68
laurel_hrx,power_mw,68.2146
laurel_hrx,setup_slack_ns,0.413245
laurel_hrx,synth_cells,10033
laurel_hrx,timed_endpoints,12012
laurel_hrx,wire_length_um,2.29707e+06
