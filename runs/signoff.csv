name,figure,value
bta,bench_cycles_per_node,32
bta,cell_area_um2,20646
bta,core_area_um2,50780
bta,die_area_um2,51896.1
bta,excepted_endpoints,1186
bta,exceptions,20
bta,hold_slack_ns,0.004321
bta,max_delays_ns,15.6897
bta,period_ns,0.68965
bta,power_mw,177.531
bta,setup_slack_ns,0.009114
bta,synth_cells,114945
bta,timed_endpoints,101560
bta,wire_length_um,1.04213e+06
