name,figure,value
bta,bench_cycles_per_node,64
bta,cell_area_um2,13655.3
bta,core_area_um2,40287.1
bta,die_area_um2,41281.8
bta,excepted_endpoints,1116
bta,exceptions,20
bta,hold_slack_ns,0.003267
bta,max_delays_ns,15.6897
bta,period_ns,0.68965
bta,power_mw,153.749
bta,setup_slack_ns,0.013712
bta,synth_cells,69039
bta,timed_endpoints,73634
bta,wire_length_um,793693
