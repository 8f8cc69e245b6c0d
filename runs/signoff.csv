name,figure,value
unzha_rake,bench_core_cycles_per_chip,21.999
unzha_rake,cell_area_um2,662433
unzha_rake,core_area_um2,4.21441e+06
unzha_rake,die_area_um2,4.30427e+06
unzha_rake,excepted_endpoints,14938
unzha_rake,exceptions,22
unzha_rake,hold_slack_ns,0.109555
unzha_rake,max_delays_ns,35
unzha_rake,period_ns,11.837
unzha_rake,power_mw,92.4401
unzha_rake,setup_slack_ns,0.336261
unzha_rake,synth_cells,37928
unzha_rake,timed_endpoints,58311
unzha_rake,wire_length_um,3.06974e+06
unzha_rake_eco,bench_core_cycles_per_chip,21.999
unzha_rake_eco,cell_area_um2,665065
unzha_rake_eco,core_area_um2,4.21441e+06
unzha_rake_eco,die_area_um2,4.30427e+06
unzha_rake_eco,excepted_endpoints,13742
unzha_rake_eco,exceptions,22
unzha_rake_eco,hold_slack_ns,0.12572
unzha_rake_eco,max_delays_ns,35
unzha_rake_eco,period_ns,11.837
unzha_rake_eco,power_mw,92.8373
unzha_rake_eco,setup_slack_ns,0.240092
unzha_rake_eco,synth_cells,36972
unzha_rake_eco,timed_endpoints,58005
unzha_rake_eco,wire_length_um,3.04279e+06
unzha_rake_f4,bench_core_cycles_per_chip,21.999
unzha_rake_f4,cell_area_um2,735942
unzha_rake_f4,core_area_um2,4.73783e+06
unzha_rake_f4,die_area_um2,4.83308e+06
unzha_rake_f4,excepted_endpoints,14176
unzha_rake_f4,exceptions,22
unzha_rake_f4,hold_slack_ns,0.159962
unzha_rake_f4,max_delays_ns,35
unzha_rake_f4,period_ns,11.837
unzha_rake_f4,power_mw,102.061
unzha_rake_f4,setup_slack_ns,0.441995
unzha_rake_f4,synth_cells,41530
unzha_rake_f4,timed_endpoints,64001
unzha_rake_f4,wire_length_um,3.3893e+06
unzha_rake_lp,bench_core_cycles_per_chip,21.999
unzha_rake_lp,cell_area_um2,621542
unzha_rake_lp,core_area_um2,4.21441e+06
unzha_rake_lp,die_area_um2,4.30427e+06
unzha_rake_lp,excepted_endpoints,13844
unzha_rake_lp,exceptions,22
unzha_rake_lp,hold_slack_ns,0.116236
unzha_rake_lp,max_delays_ns,35
unzha_rake_lp,period_ns,11.837
unzha_rake_lp,power_mw,71.2355
unzha_rake_lp,setup_slack_ns,0.143494
unzha_rake_lp,synth_cells,37490
unzha_rake_lp,timed_endpoints,57970
unzha_rake_lp,wire_length_um,3.01866e+06
