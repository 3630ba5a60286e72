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
