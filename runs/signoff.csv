name,figure,value
horcajo_em,bench_fill_at_first_drop,92.19
horcajo_em,bench_full_end_ns,106784
horcajo_em,bench_full_start_ns,102302
horcajo_em,bench_idle_end_ns,109046
horcajo_em,bench_idle_start_ns,106805
horcajo_em,bench_lookup_mpps,937.2
horcajo_em,cell_area_um2,4778.55
horcajo_em,core_area_um2,44157.1
horcajo_em,die_area_um2,46029.9
horcajo_em,excepted_endpoints,13726
horcajo_em,exceptions,11
horcajo_em,hold_slack_ns,0.005432
horcajo_em,max_delays_ns,19.0667
horcajo_em,period_ns,1.0667
horcajo_em,power_mw,112.917
horcajo_em,setup_slack_ns,0.096728
horcajo_em,synth_cells,23847
horcajo_em,timed_endpoints,32601
horcajo_em,wire_length_um,612528
horcajo_em-eco,bench_fill_at_first_drop,91.73
horcajo_em-eco,bench_full_end_ns,106784
horcajo_em-eco,bench_full_start_ns,102302
horcajo_em-eco,bench_idle_end_ns,109046
horcajo_em-eco,bench_idle_start_ns,106805
horcajo_em-eco,bench_lookup_mpps,937.2
horcajo_em-eco,cell_area_um2,4790.78
horcajo_em-eco,cells_changed,130
horcajo_em-eco,core_area_um2,44157.1
horcajo_em-eco,die_area_um2,46029.9
horcajo_em-eco,excepted_endpoints,13746
horcajo_em-eco,exceptions,11
horcajo_em-eco,hold_slack_ns,0.005336
horcajo_em-eco,max_delays_ns,19.0667
horcajo_em-eco,period_ns,1.0667
horcajo_em-eco,power_mw,112.928
horcajo_em-eco,setup_slack_ns,0.062754
horcajo_em-eco,synth_cells,23609
horcajo_em-eco,timed_endpoints,32651
horcajo_em-eco,wire_length_um,613564
horcajo_em-lp,bench_fill_at_first_drop,92.19
horcajo_em-lp,bench_full_end_ns,106784
horcajo_em-lp,bench_full_start_ns,102302
horcajo_em-lp,bench_idle_end_ns,109046
horcajo_em-lp,bench_idle_start_ns,106805
horcajo_em-lp,bench_lookup_mpps,937.2
horcajo_em-lp,cell_area_um2,4564.91
horcajo_em-lp,core_area_um2,44157.1
horcajo_em-lp,die_area_um2,46029.9
horcajo_em-lp,excepted_endpoints,13726
horcajo_em-lp,exceptions,11
horcajo_em-lp,hold_slack_ns,0.004949
horcajo_em-lp,max_delays_ns,19.0667
horcajo_em-lp,period_ns,1.0667
horcajo_em-lp,power_mw,112.784
horcajo_em-lp,setup_slack_ns,0.027884
horcajo_em-lp,synth_cells,22341
horcajo_em-lp,timed_endpoints,32601
horcajo_em-lp,wire_length_um,570063
horcajo_em-lp-eco,bench_fill_at_first_drop,91.73
horcajo_em-lp-eco,bench_full_end_ns,106784
horcajo_em-lp-eco,bench_full_start_ns,102302
horcajo_em-lp-eco,bench_idle_end_ns,109046
horcajo_em-lp-eco,bench_idle_start_ns,106805
horcajo_em-lp-eco,bench_lookup_mpps,937.2
horcajo_em-lp-eco,cell_area_um2,4576.4
horcajo_em-lp-eco,cells_changed,117
horcajo_em-lp-eco,core_area_um2,44157.1
horcajo_em-lp-eco,die_area_um2,46029.9
horcajo_em-lp-eco,excepted_endpoints,13746
horcajo_em-lp-eco,exceptions,11
horcajo_em-lp-eco,hold_slack_ns,0.005431
horcajo_em-lp-eco,max_delays_ns,19.0667
horcajo_em-lp-eco,period_ns,1.0667
horcajo_em-lp-eco,power_mw,112.793
horcajo_em-lp-eco,setup_slack_ns,0.027579
horcajo_em-lp-eco,synth_cells,23397
horcajo_em-lp-eco,timed_endpoints,32651
horcajo_em-lp-eco,wire_length_um,571107
horcajo_em_fast,bench_fill_at_first_drop,90.3
horcajo_em_fast,bench_full_end_ns,91477.2
horcajo_em_fast,bench_full_start_ns,87638.4
horcajo_em_fast,bench_idle_end_ns,93414.9
horcajo_em_fast,bench_idle_start_ns,91495.5
horcajo_em_fast,bench_lookup_mpps,1094.1
horcajo_em_fast,cell_area_um2,4701.32
horcajo_em_fast,core_area_um2,44157.1
horcajo_em_fast,die_area_um2,46029.9
horcajo_em_fast,excepted_endpoints,13726
horcajo_em_fast,exceptions,11
horcajo_em_fast,hold_slack_ns,0.006074
horcajo_em_fast,max_delays_ns,18.9142
horcajo_em_fast,period_ns,0.9142
horcajo_em_fast,power_mw,131.587
horcajo_em_fast,setup_slack_ns,0.029386
horcajo_em_fast,synth_cells,22613
horcajo_em_fast,timed_endpoints,32601
horcajo_em_fast,wire_length_um,589960
horcajo_em_wide,bench_fill_at_first_drop,92.19
horcajo_em_wide,bench_full_end_ns,106784
horcajo_em_wide,bench_full_start_ns,102302
horcajo_em_wide,bench_idle_end_ns,109046
horcajo_em_wide,bench_idle_start_ns,106805
horcajo_em_wide,bench_lookup_mpps,937.2
horcajo_em_wide,cell_area_um2,4850.53
horcajo_em_wide,core_area_um2,44157.1
horcajo_em_wide,die_area_um2,46029.9
horcajo_em_wide,excepted_endpoints,13762
horcajo_em_wide,exceptions,11
horcajo_em_wide,hold_slack_ns,0.001994
horcajo_em_wide,max_delays_ns,19.0667
horcajo_em_wide,period_ns,1.0667
horcajo_em_wide,power_mw,96.6313
horcajo_em_wide,setup_slack_ns,0.114011
horcajo_em_wide,synth_cells,22726
horcajo_em_wide,timed_endpoints,32535
horcajo_em_wide,wire_length_um,521407
horcajo_em_wide-eco,bench_fill_at_first_drop,91.73
horcajo_em_wide-eco,bench_full_end_ns,106784
horcajo_em_wide-eco,bench_full_start_ns,102302
horcajo_em_wide-eco,bench_idle_end_ns,109046
horcajo_em_wide-eco,bench_idle_start_ns,106805
horcajo_em_wide-eco,bench_lookup_mpps,937.2
horcajo_em_wide-eco,cell_area_um2,4850.53
horcajo_em_wide-eco,cells_changed,0
horcajo_em_wide-eco,core_area_um2,44157.1
horcajo_em_wide-eco,die_area_um2,46029.9
horcajo_em_wide-eco,excepted_endpoints,13762
horcajo_em_wide-eco,exceptions,11
horcajo_em_wide-eco,hold_slack_ns,0.00124
horcajo_em_wide-eco,max_delays_ns,19.0667
horcajo_em_wide-eco,period_ns,1.0667
horcajo_em_wide-eco,power_mw,96.6349
horcajo_em_wide-eco,setup_slack_ns,0.057266
horcajo_em_wide-eco,synth_cells,22913
horcajo_em_wide-eco,timed_endpoints,32555
horcajo_em_wide-eco,wire_length_um,533135
