name,figure,value
hawaiite_dec,bench_decision_rate_pct,99.64
hawaiite_dec,bench_transform_cycles,3484
hawaiite_dec,cell_area_um2,507923
hawaiite_dec,core_area_um2,3.81692e+06
hawaiite_dec,die_area_um2,3.9256e+06
hawaiite_dec,excepted_endpoints,2324
hawaiite_dec,exceptions,16
hawaiite_dec,hold_slack_ns,0.087278
hawaiite_dec,max_delays_ns,13.3
hawaiite_dec,period_ns,13.333
hawaiite_dec,power_mw,119.986
hawaiite_dec,setup_slack_ns,0.37986
hawaiite_dec,synth_cells,31597
hawaiite_dec,timed_endpoints,48338
hawaiite_dec,wire_length_um,3.37001e+06
