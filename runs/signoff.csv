name,figure,value
laurel_corr,bench_cycles_per_sample_set,600
laurel_corr,cell_area_um2,595455
laurel_corr,core_area_um2,1.29325e+06
laurel_corr,die_area_um2,1.34242e+06
laurel_corr,excepted_endpoints,0
laurel_corr,exceptions,3
laurel_corr,hold_slack_ns,0.069893
laurel_corr,period_ns,8.68
laurel_corr,power_mw,9.27649
laurel_corr,setup_slack_ns,1.14295
laurel_corr,synth_cells,26132
laurel_corr,timed_endpoints,25638
laurel_corr,wire_length_um,1.74741e+06
laurel_hrx,bench_cycles_per_sample_set,600
laurel_hrx,cell_area_um2,289362
laurel_hrx,core_area_um2,1.21e+07
laurel_hrx,die_area_um2,1.22615e+07
laurel_hrx,excepted_endpoints,1366
laurel_hrx,exceptions,5
laurel_hrx,hold_slack_ns,0.032095
laurel_hrx,max_delays_ns,48.68
laurel_hrx,period_ns,8.68
laurel_hrx,power_mw,46.4515
laurel_hrx,setup_slack_ns,0.218897
laurel_hrx,synth_cells,9995
laurel_hrx,timed_endpoints,12218
laurel_hrx,wire_length_um,2.30606e+06
laurel_hrx_eco2,bench_cycles_per_sample_set,600
laurel_hrx_eco2,cell_area_um2,302157
laurel_hrx_eco2,core_area_um2,1.29665e+07
laurel_hrx_eco2,die_area_um2,1.31337e+07
laurel_hrx_eco2,excepted_endpoints,1426
laurel_hrx_eco2,exceptions,5
laurel_hrx_eco2,hold_slack_ns,0.038797
laurel_hrx_eco2,max_delays_ns,48.68
laurel_hrx_eco2,period_ns,8.68
laurel_hrx_eco2,power_mw,47.0799
laurel_hrx_eco2,setup_slack_ns,0.327327
laurel_hrx_eco2,synth_cells,10090
laurel_hrx_eco2,timed_endpoints,12274
laurel_hrx_eco2,wire_length_um,2.4287e+06
