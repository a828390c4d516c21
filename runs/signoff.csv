name,figure,value
bta,bench_cycles_per_node,64
bta,cell_area_um2,13797.1
bta,core_area_um2,40287.1
bta,die_area_um2,41281.8
bta,excepted_endpoints,1132
bta,exceptions,20
bta,hold_slack_ns,0.006921
bta,max_delays_ns,15.6897
bta,period_ns,0.68965
bta,power_mw,89.5446
bta,setup_slack_ns,0.016145
bta,synth_cells,69167
bta,timed_endpoints,73702
bta,wire_length_um,851807
bta_eco,bench_cycles_per_node,64
bta_eco,cell_area_um2,13655.3
bta_eco,core_area_um2,40287.1
bta_eco,die_area_um2,41281.8
bta_eco,excepted_endpoints,1116
bta_eco,exceptions,20
bta_eco,hold_slack_ns,0.003267
bta_eco,max_delays_ns,15.6897
bta_eco,period_ns,0.68965
bta_eco,power_mw,153.75
bta_eco,setup_slack_ns,0.013712
bta_eco,synth_cells,69108
bta_eco,timed_endpoints,73634
bta_eco,wire_length_um,793992
