name,figure,value
osoyoos_me,bench_cycles_per_block,70
osoyoos_me,bench_step_gap,12
osoyoos_me,cell_area_um2,7713.37
osoyoos_me,core_area_um2,23082.7
osoyoos_me,die_area_um2,23752.9
osoyoos_me,excepted_endpoints,592
osoyoos_me,exceptions,6
osoyoos_me,hold_slack_ns,0.005128
osoyoos_me,max_delays_ns,0.8417
osoyoos_me,period_ns,0.8417
osoyoos_me,power_mw,56.7608
osoyoos_me,setup_slack_ns,0.005495
osoyoos_me,synth_cells,45283
osoyoos_me,timed_endpoints,34042
osoyoos_me,wire_length_um,413384
osoyoos_me_1300,bench_cycles_per_block,70
osoyoos_me_1300,bench_step_gap,12
osoyoos_me_1300,cell_area_um2,7933.93
osoyoos_me_1300,core_area_um2,23082.7
osoyoos_me_1300,die_area_um2,23752.9
osoyoos_me_1300,excepted_endpoints,592
osoyoos_me_1300,exceptions,6
osoyoos_me_1300,hold_slack_ns,0.003189
osoyoos_me_1300,max_delays_ns,0.7692
osoyoos_me_1300,period_ns,0.7692
osoyoos_me_1300,power_mw,60.5101
osoyoos_me_1300,setup_slack_ns,0.005038
osoyoos_me_1300,synth_cells,45888
osoyoos_me_1300,timed_endpoints,34110
osoyoos_me_1300,wire_length_um,414364
osoyoos_me_clamp,bench_cycles_per_block,70
osoyoos_me_clamp,bench_step_gap,12
osoyoos_me_clamp,cell_area_um2,7721.38
osoyoos_me_clamp,core_area_um2,23082.7
osoyoos_me_clamp,die_area_um2,23752.9
osoyoos_me_clamp,excepted_endpoints,592
osoyoos_me_clamp,exceptions,6
osoyoos_me_clamp,hold_slack_ns,0.005148
osoyoos_me_clamp,max_delays_ns,0.8417
osoyoos_me_clamp,period_ns,0.8417
osoyoos_me_clamp,power_mw,56.7809
osoyoos_me_clamp,setup_slack_ns,0.005564
osoyoos_me_clamp,synth_cells,45391
osoyoos_me_clamp,timed_endpoints,34086
osoyoos_me_clamp,wire_length_um,414033
osoyoos_me_leakage,bench_cycles_per_block,70
osoyoos_me_leakage,bench_step_gap,12
osoyoos_me_leakage,cell_area_um2,7721.38
osoyoos_me_leakage,core_area_um2,23082.7
osoyoos_me_leakage,die_area_um2,23752.9
osoyoos_me_leakage,excepted_endpoints,592
osoyoos_me_leakage,exceptions,6
osoyoos_me_leakage,hold_slack_ns,0.005239
osoyoos_me_leakage,max_delays_ns,0.8417
osoyoos_me_leakage,period_ns,0.8417
osoyoos_me_leakage,power_mw,55.8753
osoyoos_me_leakage,setup_slack_ns,0.006026
osoyoos_me_leakage,synth_cells,45391
osoyoos_me_leakage,timed_endpoints,34086
osoyoos_me_leakage,wire_length_um,414033
osoyoos_me_port,bench_cycles_per_block,70
osoyoos_me_port,bench_step_gap,12
osoyoos_me_port,cell_area_um2,7720.66
osoyoos_me_port,core_area_um2,23082.7
osoyoos_me_port,die_area_um2,23752.9
osoyoos_me_port,excepted_endpoints,588
osoyoos_me_port,exceptions,6
osoyoos_me_port,hold_slack_ns,0.005225
osoyoos_me_port,max_delays_ns,0.8417
osoyoos_me_port,period_ns,0.8417
osoyoos_me_port,power_mw,55.8751
osoyoos_me_port,setup_slack_ns,0.005934
osoyoos_me_port,synth_cells,45218
osoyoos_me_port,timed_endpoints,34078
osoyoos_me_port,wire_length_um,414084
osoyoos_me_port_1300,bench_cycles_per_block,70
osoyoos_me_port_1300,bench_step_gap,12
osoyoos_me_port_1300,cell_area_um2,7933.21
osoyoos_me_port_1300,core_area_um2,23082.7
osoyoos_me_port_1300,die_area_um2,23752.9
osoyoos_me_port_1300,excepted_endpoints,588
osoyoos_me_port_1300,exceptions,6
osoyoos_me_port_1300,hold_slack_ns,0.002169
osoyoos_me_port_1300,max_delays_ns,0.7692
osoyoos_me_port_1300,period_ns,0.7692
osoyoos_me_port_1300,power_mw,60.5094
osoyoos_me_port_1300,setup_slack_ns,0.005013
osoyoos_me_port_1300,synth_cells,46246
osoyoos_me_port_1300,timed_endpoints,34102
osoyoos_me_port_1300,wire_length_um,414328
