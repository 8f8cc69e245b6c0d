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
unzha_rake_eco,cell_area_um2,658998
unzha_rake_eco,core_area_um2,4.21441e+06
unzha_rake_eco,die_area_um2,4.30427e+06
unzha_rake_eco,excepted_endpoints,13728
unzha_rake_eco,exceptions,22
unzha_rake_eco,hold_slack_ns,0.127067
unzha_rake_eco,max_delays_ns,35
unzha_rake_eco,period_ns,11.837
unzha_rake_eco,power_mw,92.6453
unzha_rake_eco,setup_slack_ns,0.300242
unzha_rake_eco,synth_cells,37242
unzha_rake_eco,timed_endpoints,57929
unzha_rake_eco,wire_length_um,3.06571e+06
unzha_rake_f4,bench_core_cycles_per_chip,21.999
unzha_rake_f4,cell_area_um2,739093
unzha_rake_f4,core_area_um2,4.73783e+06
unzha_rake_f4,die_area_um2,4.83308e+06
unzha_rake_f4,excepted_endpoints,14164
unzha_rake_f4,exceptions,22
unzha_rake_f4,hold_slack_ns,0.112913
unzha_rake_f4,max_delays_ns,35
unzha_rake_f4,period_ns,11.837
unzha_rake_f4,power_mw,102.474
unzha_rake_f4,setup_slack_ns,0.412047
unzha_rake_f4,synth_cells,41041
unzha_rake_f4,timed_endpoints,63945
unzha_rake_f4,wire_length_um,3.4223e+06
unzha_rake_lp,bench_core_cycles_per_chip,21.999
unzha_rake_lp,cell_area_um2,623019
unzha_rake_lp,core_area_um2,4.21441e+06
unzha_rake_lp,die_area_um2,4.30427e+06
unzha_rake_lp,excepted_endpoints,13842
unzha_rake_lp,exceptions,22
unzha_rake_lp,hold_slack_ns,0.116233
unzha_rake_lp,max_delays_ns,35
unzha_rake_lp,period_ns,11.837
unzha_rake_lp,power_mw,71.7702
unzha_rake_lp,setup_slack_ns,0.390041
unzha_rake_lp,synth_cells,37313
unzha_rake_lp,timed_endpoints,58023
unzha_rake_lp,wire_length_um,3.04932e+06
