name,figure,value
credit_bank,bench_end_walk_screens_per_kcycle,1342
credit_bank,bench_screens_per_kcycle,1357
credit_bank,bench_walk_contexts,12
credit_bank,bench_window_end_ns,31768
credit_bank,bench_window_start_ns,12952
credit_bank,cell_area_um2,3143.23
credit_bank,core_area_um2,16368.6
credit_bank,die_area_um2,16926.3
credit_bank,excepted_endpoints,0
credit_bank,exceptions,1
credit_bank,hold_slack_ns,0.006541
credit_bank,period_ns,1.176
credit_bank,power_mw,27.4246
credit_bank,setup_slack_ns,-0.105749
credit_bank,synth_cells,19325
credit_bank,timed_endpoints,13192
credit_bank,wire_length_um,221785
daphne_me,bench_end_walk_screens_per_kcycle,1342
daphne_me,bench_screens_per_kcycle,1357
daphne_me,bench_walk_contexts,12
daphne_me,bench_window_end_ns,31768
daphne_me,bench_window_start_ns,12952
daphne_me,cell_area_um2,9129.24
daphne_me,core_area_um2,169809
daphne_me,die_area_um2,171766
daphne_me,excepted_endpoints,2589
daphne_me,exceptions,8
daphne_me,hold_slack_ns,-0.051201
daphne_me,max_delays_ns,15.176
daphne_me,period_ns,1.176
daphne_me,power_mw,232.658
daphne_me,screens_per_kcycle_scaled,1809.33
daphne_me,setup_slack_ns,-0.413045
daphne_me,synth_cells,44888
daphne_me,timed_endpoints,49424
daphne_me,wire_length_um,991592
