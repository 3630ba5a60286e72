name,figure,value
laurel_corr,bench_cycles_per_sample_set,600
laurel_corr,cell_area_um2,643335
laurel_corr,core_area_um2,1.40436e+06
laurel_corr,die_area_um2,1.45558e+06
laurel_corr,excepted_endpoints,0
laurel_corr,exceptions,3
laurel_corr,hold_slack_ns,0.078234
laurel_corr,period_ns,8.68
laurel_corr,power_mw,11.1739
laurel_corr,setup_slack_ns,1.10767
laurel_corr,synth_cells,29956
laurel_corr,timed_endpoints,26550
laurel_corr,wire_length_um,1.84551e+06
laurel_hrx,bench_cycles_per_sample_set,600
laurel_hrx,cell_area_um2,292677
laurel_hrx,core_area_um2,1.29665e+07
laurel_hrx,die_area_um2,1.31337e+07
laurel_hrx,excepted_endpoints,1322
laurel_hrx,exceptions,5
laurel_hrx,hold_slack_ns,0.04886
laurel_hrx,max_delays_ns,48.68
laurel_hrx,period_ns,8.68
laurel_hrx,power_mw,56.4939
laurel_hrx,setup_slack_ns,0.356276
laurel_hrx,synth_cells,10034
laurel_hrx,timed_endpoints,12012
laurel_hrx,wire_length_um,2.28429e+06
laurel_hrx_eco1,bench_cycles_per_sample_set,600
laurel_hrx_eco1,cell_area_um2,294120
laurel_hrx_eco1,core_area_um2,1.29665e+07
laurel_hrx_eco1,die_area_um2,1.31337e+07
laurel_hrx_eco1,excepted_endpoints,1322
laurel_hrx_eco1,exceptions,5
laurel_hrx_eco1,hold_slack_ns,0.048896
laurel_hrx_eco1,max_delays_ns,48.68
laurel_hrx_eco1,period_ns,8.68
laurel_hrx_eco1,power_mw,56.5041
laurel_hrx_eco1,setup_slack_ns,0.35762
laurel_hrx_eco1,synth_cells,10133
laurel_hrx_eco1,timed_endpoints,12012
laurel_hrx_eco1,wire_length_um,2.29075e+06
