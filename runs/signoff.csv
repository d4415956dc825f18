name,figure,value
horcajo_em,bench_fill_at_first_drop,92.19
horcajo_em,bench_full_end_ns,106784
horcajo_em,bench_full_start_ns,102302
horcajo_em,bench_idle_end_ns,109046
horcajo_em,bench_idle_start_ns,106805
horcajo_em,bench_lookup_mpps,937.2
horcajo_em,cell_area_um2,4842.48
horcajo_em,core_area_um2,44157.1
horcajo_em,die_area_um2,46029.9
horcajo_em,excepted_endpoints,13724
horcajo_em,exceptions,11
horcajo_em,hold_slack_ns,0.002549
horcajo_em,max_delays_ns,19.0667
horcajo_em,period_ns,1.0667
horcajo_em,power_mw,113.029
horcajo_em,setup_slack_ns,0.10528
horcajo_em,synth_cells,23984
horcajo_em,timed_endpoints,32600
horcajo_em,wire_length_um,602693
horcajo_em-eco,bench_fill_at_first_drop,91.73
horcajo_em-eco,bench_full_end_ns,106784
horcajo_em-eco,bench_full_start_ns,102302
horcajo_em-eco,bench_idle_end_ns,109046
horcajo_em-eco,bench_idle_start_ns,106805
horcajo_em-eco,bench_lookup_mpps,937.2
horcajo_em-eco,cell_area_um2,4854.27
horcajo_em-eco,cells_changed,124
horcajo_em-eco,core_area_um2,44157.1
horcajo_em-eco,die_area_um2,46029.9
horcajo_em-eco,excepted_endpoints,13744
horcajo_em-eco,exceptions,11
horcajo_em-eco,hold_slack_ns,0.002846
horcajo_em-eco,max_delays_ns,19.0667
horcajo_em-eco,period_ns,1.0667
horcajo_em-eco,power_mw,113.04
horcajo_em-eco,setup_slack_ns,0.105281
horcajo_em-eco,synth_cells,23559
horcajo_em-eco,timed_endpoints,32650
horcajo_em-eco,wire_length_um,604008
horcajo_em-lp,bench_fill_at_first_drop,92.19
horcajo_em-lp,bench_full_end_ns,106784
horcajo_em-lp,bench_full_start_ns,102302
horcajo_em-lp,bench_idle_end_ns,109046
horcajo_em-lp,bench_idle_start_ns,106805
horcajo_em-lp,bench_lookup_mpps,937.2
horcajo_em-lp,cell_area_um2,4596.96
horcajo_em-lp,core_area_um2,44157.1
horcajo_em-lp,die_area_um2,46029.9
horcajo_em-lp,excepted_endpoints,13724
horcajo_em-lp,exceptions,11
horcajo_em-lp,hold_slack_ns,0.003832
horcajo_em-lp,max_delays_ns,19.0667
horcajo_em-lp,period_ns,1.0667
horcajo_em-lp,power_mw,112.765
horcajo_em-lp,setup_slack_ns,0.029796
horcajo_em-lp,synth_cells,22349
horcajo_em-lp,timed_endpoints,32600
horcajo_em-lp,wire_length_um,569365
horcajo_em-lp-eco,bench_fill_at_first_drop,91.73
horcajo_em-lp-eco,bench_full_end_ns,106784
horcajo_em-lp-eco,bench_full_start_ns,102302
horcajo_em-lp-eco,bench_idle_end_ns,109046
horcajo_em-lp-eco,bench_idle_start_ns,106805
horcajo_em-lp-eco,bench_lookup_mpps,937.2
horcajo_em-lp-eco,cell_area_um2,4609.12
horcajo_em-lp-eco,cells_changed,120
horcajo_em-lp-eco,core_area_um2,44157.1
horcajo_em-lp-eco,die_area_um2,46029.9
horcajo_em-lp-eco,excepted_endpoints,13744
horcajo_em-lp-eco,exceptions,11
horcajo_em-lp-eco,hold_slack_ns,0.003895
horcajo_em-lp-eco,max_delays_ns,19.0667
horcajo_em-lp-eco,period_ns,1.0667
horcajo_em-lp-eco,power_mw,112.777
horcajo_em-lp-eco,setup_slack_ns,0.029184
horcajo_em-lp-eco,synth_cells,23438
horcajo_em-lp-eco,timed_endpoints,32650
horcajo_em-lp-eco,wire_length_um,570945
horcajo_em_fast,bench_fill_at_first_drop,90.3
horcajo_em_fast,bench_full_end_ns,91477.2
horcajo_em_fast,bench_full_start_ns,87638.4
horcajo_em_fast,bench_idle_end_ns,93414.9
horcajo_em_fast,bench_idle_start_ns,91495.5
horcajo_em_fast,bench_lookup_mpps,1094.1
horcajo_em_fast,cell_area_um2,4698.11
horcajo_em_fast,core_area_um2,44157.1
horcajo_em_fast,die_area_um2,46029.9
horcajo_em_fast,excepted_endpoints,13724
horcajo_em_fast,exceptions,11
horcajo_em_fast,hold_slack_ns,0.005969
horcajo_em_fast,max_delays_ns,18.9142
horcajo_em_fast,period_ns,0.9142
horcajo_em_fast,power_mw,131.574
horcajo_em_fast,setup_slack_ns,0.030876
horcajo_em_fast,synth_cells,22125
horcajo_em_fast,timed_endpoints,32600
horcajo_em_fast,wire_length_um,588736
horcajo_em_wide,bench_fill_at_first_drop,92.19
horcajo_em_wide,bench_full_end_ns,106784
horcajo_em_wide,bench_full_start_ns,102302
horcajo_em_wide,bench_idle_end_ns,109046
horcajo_em_wide,bench_idle_start_ns,106805
horcajo_em_wide,bench_lookup_mpps,937.2
horcajo_em_wide,cell_area_um2,4928.78
horcajo_em_wide,core_area_um2,44157.1
horcajo_em_wide,die_area_um2,46029.9
horcajo_em_wide,excepted_endpoints,13760
horcajo_em_wide,exceptions,11
horcajo_em_wide,hold_slack_ns,0.000639
horcajo_em_wide,max_delays_ns,19.0667
horcajo_em_wide,period_ns,1.0667
horcajo_em_wide,power_mw,96.7157
horcajo_em_wide,setup_slack_ns,0.131448
horcajo_em_wide,synth_cells,22556
horcajo_em_wide,timed_endpoints,32534
horcajo_em_wide,wire_length_um,517533
horcajo_em_wide-eco,bench_fill_at_first_drop,91.73
horcajo_em_wide-eco,bench_full_end_ns,106784
horcajo_em_wide-eco,bench_full_start_ns,102302
horcajo_em_wide-eco,bench_idle_end_ns,109046
horcajo_em_wide-eco,bench_idle_start_ns,106805
horcajo_em_wide-eco,bench_lookup_mpps,937.2
horcajo_em_wide-eco,cell_area_um2,4928.78
horcajo_em_wide-eco,cells_changed,0
horcajo_em_wide-eco,core_area_um2,44157.1
horcajo_em_wide-eco,die_area_um2,46029.9
horcajo_em_wide-eco,excepted_endpoints,13760
horcajo_em_wide-eco,exceptions,11
horcajo_em_wide-eco,hold_slack_ns,0.000502
horcajo_em_wide-eco,max_delays_ns,19.0667
horcajo_em_wide-eco,period_ns,1.0667
horcajo_em_wide-eco,power_mw,96.7156
horcajo_em_wide-eco,setup_slack_ns,0.090421
horcajo_em_wide-eco,synth_cells,22755
horcajo_em_wide-eco,timed_endpoints,32554
horcajo_em_wide-eco,wire_length_um,527181
