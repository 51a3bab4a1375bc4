name,figure,value
samoa_rce,bench_cycles,17979
samoa_rce,bench_loop_cycles,6
samoa_rce,bench_samples_per_kcycle,4000
samoa_rce,bench_wave_end_ns,20787
samoa_rce,bench_wave_start_ns,18943
samoa_rce,bench_xview_samples_per_kcycle,1187
samoa_rce,cell_area_um2,22249.5
samoa_rce,core_area_um2,72811.4
samoa_rce,die_area_um2,75694.7
samoa_rce,excepted_endpoints,692
samoa_rce,exceptions,18
samoa_rce,hold_slack_ns,0.007007
samoa_rce,max_delays_ns,15.764
samoa_rce,period_ns,1.176
samoa_rce,power_mw,95.4103
samoa_rce,setup_slack_ns,0.012143
samoa_rce,synth_cells,155423
samoa_rce,timed_endpoints,91938
samoa_rce,wire_length_um,1.44902e+06
