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
unzha_rake_eco,cell_area_um2,663379
unzha_rake_eco,core_area_um2,4.21441e+06
unzha_rake_eco,die_area_um2,4.30427e+06
unzha_rake_eco,excepted_endpoints,14946
unzha_rake_eco,exceptions,22
unzha_rake_eco,hold_slack_ns,0.109555
unzha_rake_eco,max_delays_ns,35
unzha_rake_eco,period_ns,11.837
unzha_rake_eco,power_mw,92.4739
unzha_rake_eco,setup_slack_ns,0.336356
unzha_rake_eco,synth_cells,37656
unzha_rake_eco,timed_endpoints,58335
unzha_rake_eco,wire_length_um,3.08407e+06
unzha_rake_f4,bench_core_cycles_per_chip,21.999
unzha_rake_f4,cell_area_um2,731941
unzha_rake_f4,core_area_um2,4.73783e+06
unzha_rake_f4,die_area_um2,4.83308e+06
unzha_rake_f4,excepted_endpoints,15322
unzha_rake_f4,exceptions,22
unzha_rake_f4,hold_slack_ns,0.126907
unzha_rake_f4,max_delays_ns,35
unzha_rake_f4,period_ns,11.837
unzha_rake_f4,power_mw,101.708
unzha_rake_f4,setup_slack_ns,0.256729
unzha_rake_f4,synth_cells,41319
unzha_rake_f4,timed_endpoints,64155
unzha_rake_f4,wire_length_um,3.45575e+06
unzha_rake_lp,bench_core_cycles_per_chip,21.999
unzha_rake_lp,cell_area_um2,617796
unzha_rake_lp,core_area_um2,4.21441e+06
unzha_rake_lp,die_area_um2,4.30427e+06
unzha_rake_lp,excepted_endpoints,15022
unzha_rake_lp,exceptions,22
unzha_rake_lp,hold_slack_ns,0.083776
unzha_rake_lp,max_delays_ns,35
unzha_rake_lp,period_ns,11.837
unzha_rake_lp,power_mw,70.8806
unzha_rake_lp,setup_slack_ns,0.148452
unzha_rake_lp,synth_cells,37698
unzha_rake_lp,timed_endpoints,58231
unzha_rake_lp,wire_length_um,3.03548e+06
