name,figure,value
hawaiite_dec,bench_decision_rate_pct,99.64
hawaiite_dec,bench_transform_cycles,3484
hawaiite_dec,cell_area_um2,509095
hawaiite_dec,core_area_um2,3.82567e+06
hawaiite_dec,die_area_um2,3.93447e+06
hawaiite_dec,excepted_endpoints,2326
hawaiite_dec,exceptions,16
hawaiite_dec,hold_slack_ns,0.093267
hawaiite_dec,max_delays_ns,13.3
hawaiite_dec,period_ns,13.333
hawaiite_dec,power_mw,119.95
hawaiite_dec,setup_slack_ns,0.677232
hawaiite_dec,synth_cells,32097
hawaiite_dec,timed_endpoints,48363
hawaiite_dec,wire_length_um,2.74122e+06
hawaiite_dec-80,bench_decision_rate_pct,99.64
hawaiite_dec-80,bench_transform_cycles,3484
hawaiite_dec-80,cell_area_um2,525538
hawaiite_dec-80,core_area_um2,3.82567e+06
hawaiite_dec-80,die_area_um2,3.93447e+06
hawaiite_dec-80,excepted_endpoints,2332
hawaiite_dec-80,exceptions,16
hawaiite_dec-80,hold_slack_ns,0.08124
hawaiite_dec-80,max_delays_ns,12.5
hawaiite_dec-80,period_ns,12.5
hawaiite_dec-80,power_mw,128.746
hawaiite_dec-80,setup_slack_ns,0.417414
hawaiite_dec-80,synth_cells,32169
hawaiite_dec-80,timed_endpoints,48366
hawaiite_dec-80,wire_length_um,2.81022e+06
hawaiite_dec-eco,bench_decision_rate_pct,99.64
hawaiite_dec-eco,bench_transform_cycles,3484
hawaiite_dec-eco,cell_area_um2,509095
hawaiite_dec-eco,core_area_um2,3.82567e+06
hawaiite_dec-eco,die_area_um2,3.93447e+06
hawaiite_dec-eco,eco_touched_pct,0
hawaiite_dec-eco,excepted_endpoints,2326
hawaiite_dec-eco,exceptions,16
hawaiite_dec-eco,hold_slack_ns,0.073267
hawaiite_dec-eco,max_delays_ns,13.3
hawaiite_dec-eco,period_ns,13.333
hawaiite_dec-eco,power_mw,119.95
hawaiite_dec-eco,setup_slack_ns,0.677232
hawaiite_dec-eco,synth_cells,32097
hawaiite_dec-eco,timed_endpoints,48363
hawaiite_dec-eco,wire_length_um,2.74122e+06
hawaiite_dec-metal,bench_decision_rate_pct,99.64
hawaiite_dec-metal,bench_transform_cycles,3484
hawaiite_dec-metal,cell_area_um2,509095
hawaiite_dec-metal,core_area_um2,3.82567e+06
hawaiite_dec-metal,die_area_um2,3.93447e+06
hawaiite_dec-metal,excepted_endpoints,2326
hawaiite_dec-metal,exceptions,16
hawaiite_dec-metal,hold_slack_ns,0.073267
hawaiite_dec-metal,max_delays_ns,13.3
hawaiite_dec-metal,period_ns,13.333
hawaiite_dec-metal,power_mw,119.952
hawaiite_dec-metal,setup_slack_ns,0.677232
hawaiite_dec-metal,synth_cells,31995
hawaiite_dec-metal,timed_endpoints,48363
hawaiite_dec-metal,wire_length_um,2.7422e+06
