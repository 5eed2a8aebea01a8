name,figure,value
hawaiite_dec,bench_decision_rate_pct,99.64
hawaiite_dec,bench_transform_cycles,3484
hawaiite_dec,cell_area_um2,500767
hawaiite_dec,core_area_um2,3.82567e+06
hawaiite_dec,die_area_um2,3.93447e+06
hawaiite_dec,excepted_endpoints,2324
hawaiite_dec,exceptions,16
hawaiite_dec,hold_slack_ns,0.105397
hawaiite_dec,max_delays_ns,13.3
hawaiite_dec,period_ns,13.333
hawaiite_dec,power_mw,119.797
hawaiite_dec,setup_slack_ns,0.334111
hawaiite_dec,synth_cells,32097
hawaiite_dec,timed_endpoints,48362
hawaiite_dec,wire_length_um,2.68179e+06
