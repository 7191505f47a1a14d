name,figure,value
csc_reduction,bench_association_cycles,11
csc_reduction,bench_event_cycles,359.26
csc_reduction,bench_strips,24
csc_reduction,cell_area_um2,706937
csc_reduction,core_area_um2,6.2449e+06
csc_reduction,die_area_um2,6.2472e+06
csc_reduction,event_cycles_per_strip,14.9692
csc_reduction,excepted_endpoints,16068
csc_reduction,exceptions,27
csc_reduction,hold_slack_ns,0.080475
csc_reduction,max_delays_ns,65.808
csc_reduction,period_ns,13.333
csc_reduction,power_mw,97.2865
csc_reduction,setup_slack_ns,0.187049
csc_reduction,synth_cells,42129
csc_reduction,timed_endpoints,72042
csc_reduction,wire_length_um,3.46093e+06
