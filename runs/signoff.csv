name,figure,value
bta,bench_cycles_per_node,64
bta,cell_area_um2,14148.6
bta,core_area_um2,40287.1
bta,die_area_um2,41281.8
bta,excepted_endpoints,2762
bta,exceptions,32
bta,hold_slack_ns,0.004728
bta,max_delays_ns,15.6897
bta,multicycles,3
bta,period_ns,0.68965
bta,power_mw,92.3794
bta,setup_slack_ns,0.068035
bta,synth_cells,69627
bta,timed_endpoints,72996
bta,wire_length_um,855882
bta_1600,bench_cycles_per_node,64
bta_1600,cell_area_um2,14148.6
bta_1600,core_area_um2,40287.1
bta_1600,die_area_um2,41281.8
bta_1600,excepted_endpoints,2762
bta_1600,exceptions,32
bta_1600,hold_slack_ns,0.004728
bta_1600,max_delays_ns,15.625
bta_1600,multicycles,3
bta_1600,period_ns,0.625
bta_1600,power_mw,96.8851
bta_1600,setup_slack_ns,0.003385
bta_1600,synth_cells,69627
bta_1600,timed_endpoints,72996
bta_1600,wire_length_um,855882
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
