name,figure,value
osoyoos_me,bench_cycles_per_block,70
osoyoos_me,bench_step_gap,12
osoyoos_me,cell_area_um2,7721.38
osoyoos_me,core_area_um2,23082.7
osoyoos_me,die_area_um2,23752.9
osoyoos_me,excepted_endpoints,592
osoyoos_me,exceptions,6
osoyoos_me,hold_slack_ns,0.005148
osoyoos_me,max_delays_ns,0.8417
osoyoos_me,period_ns,0.8417
osoyoos_me,power_mw,56.7809
osoyoos_me,setup_slack_ns,0.005564
osoyoos_me,synth_cells,45391
osoyoos_me,timed_endpoints,34086
osoyoos_me,wire_length_um,414033
