name,figure,value
prach_occ-a,bench_occasion_cycles,33477
prach_occ-a,cell_area_um2,3697.37
prach_occ-a,core_area_um2,7901.66
prach_occ-a,die_area_um2,8258.11
prach_occ-a,excepted_endpoints,0
prach_occ-a,exceptions,2
prach_occ-a,hold_slack_ns,0.007189
prach_occ-a,period_ns,1
prach_occ-a,power_mw,52.903
prach_occ-a,setup_slack_ns,0.046871
prach_occ-a,synth_cells,26294
prach_occ-a,timed_endpoints,13398
prach_occ-a,wire_length_um,141429
prach_occ-a11,bench_occasion_cycles,33477
prach_occ-a11,cell_area_um2,3679.66
prach_occ-a11,core_area_um2,7901.66
prach_occ-a11,die_area_um2,8258.11
prach_occ-a11,excepted_endpoints,0
prach_occ-a11,exceptions,2
prach_occ-a11,hold_slack_ns,0.007298
prach_occ-a11,period_ns,1
prach_occ-a11,power_mw,52.9743
prach_occ-a11,setup_slack_ns,0.025306
prach_occ-a11,synth_cells,26294
prach_occ-a11,timed_endpoints,13398
prach_occ-a11,wire_length_um,141770
prach_occ-a12,bench_occasion_cycles,33477
prach_occ-a12,cell_area_um2,3713.77
prach_occ-a12,core_area_um2,7901.66
prach_occ-a12,die_area_um2,8258.11
prach_occ-a12,excepted_endpoints,0
prach_occ-a12,exceptions,2
prach_occ-a12,hold_slack_ns,0.007115
prach_occ-a12,period_ns,1
prach_occ-a12,power_mw,52.9757
prach_occ-a12,setup_slack_ns,0.022244
prach_occ-a12,synth_cells,26294
prach_occ-a12,timed_endpoints,13398
prach_occ-a12,wire_length_um,142566
prach_occ-b,bench_occasion_cycles,33629
prach_occ-b,cell_area_um2,3718.4
prach_occ-b,core_area_um2,7901.66
prach_occ-b,die_area_um2,8258.11
prach_occ-b,excepted_endpoints,0
prach_occ-b,exceptions,2
prach_occ-b,hold_slack_ns,0.005074
prach_occ-b,period_ns,1
prach_occ-b,power_mw,52.9541
prach_occ-b,setup_slack_ns,0.076463
prach_occ-b,synth_cells,26293
prach_occ-b,timed_endpoints,13538
prach_occ-b,wire_length_um,143754
prach_occ-b11,bench_occasion_cycles,33629
prach_occ-b11,cell_area_um2,3686.49
prach_occ-b11,core_area_um2,7901.66
prach_occ-b11,die_area_um2,8258.11
prach_occ-b11,excepted_endpoints,0
prach_occ-b11,exceptions,2
prach_occ-b11,hold_slack_ns,0.006696
prach_occ-b11,period_ns,1
prach_occ-b11,power_mw,52.9668
prach_occ-b11,setup_slack_ns,0.045623
prach_occ-b11,synth_cells,26293
prach_occ-b11,timed_endpoints,13538
prach_occ-b11,wire_length_um,141120
prach_occ-b12,bench_occasion_cycles,33629
prach_occ-b12,cell_area_um2,3720.61
prach_occ-b12,core_area_um2,7901.66
prach_occ-b12,die_area_um2,8258.11
prach_occ-b12,excepted_endpoints,0
prach_occ-b12,exceptions,2
prach_occ-b12,hold_slack_ns,0.006731
prach_occ-b12,period_ns,1
prach_occ-b12,power_mw,52.968
prach_occ-b12,setup_slack_ns,0.044996
prach_occ-b12,synth_cells,26293
prach_occ-b12,timed_endpoints,13538
prach_occ-b12,wire_length_um,141984
prach_top-a,bench_occasion_cycles,33583
prach_top-a,cell_area_um2,2755.58
prach_top-a,core_area_um2,56017.5
prach_top-a,die_area_um2,57022.6
prach_top-a,excepted_endpoints,362
prach_top-a,exceptions,15
prach_top-a,hold_slack_ns,0.007745
prach_top-a,max_delays_ns,1
prach_top-a,period_ns,1
prach_top-a,power_mw,234.711
prach_top-a,setup_slack_ns,0.015911
prach_top-a,synth_cells,16738
prach_top-a,timed_endpoints,14016
prach_top-a,wire_length_um,271459
prach_top-a11,bench_occasion_cycles,33583
prach_top-a11,cell_area_um2,2654.17
prach_top-a11,core_area_um2,56017.5
prach_top-a11,die_area_um2,57022.6
prach_top-a11,excepted_endpoints,362
prach_top-a11,exceptions,15
prach_top-a11,hold_slack_ns,0.005837
prach_top-a11,max_delays_ns,1
prach_top-a11,period_ns,1
prach_top-a11,power_mw,235.038
prach_top-a11,setup_slack_ns,0.021483
prach_top-a11,synth_cells,16411
prach_top-a11,timed_endpoints,14000
prach_top-a11,wire_length_um,272009
prach_top-a12,bench_occasion_cycles,33583
prach_top-a12,cell_area_um2,2703.74
prach_top-a12,core_area_um2,56017.5
prach_top-a12,die_area_um2,57022.6
prach_top-a12,excepted_endpoints,362
prach_top-a12,exceptions,15
prach_top-a12,hold_slack_ns,0.005486
prach_top-a12,max_delays_ns,1
prach_top-a12,period_ns,1
prach_top-a12,power_mw,235.045
prach_top-a12,setup_slack_ns,0.021633
prach_top-a12,synth_cells,16411
prach_top-a12,timed_endpoints,14000
prach_top-a12,wire_length_um,272527
prach_top-b,bench_occasion_cycles,33648
prach_top-b,cell_area_um2,2724.19
prach_top-b,core_area_um2,56017.5
prach_top-b,die_area_um2,57022.6
prach_top-b,excepted_endpoints,362
prach_top-b,exceptions,15
prach_top-b,hold_slack_ns,0.002739
prach_top-b,max_delays_ns,1
prach_top-b,period_ns,1
prach_top-b,power_mw,234.856
prach_top-b,setup_slack_ns,0.007461
prach_top-b,synth_cells,16668
prach_top-b,timed_endpoints,14056
prach_top-b,wire_length_um,273002
prach_top-b11,bench_occasion_cycles,33648
prach_top-b11,cell_area_um2,2666.01
prach_top-b11,core_area_um2,56017.5
prach_top-b11,die_area_um2,57022.6
prach_top-b11,excepted_endpoints,362
prach_top-b11,exceptions,15
prach_top-b11,hold_slack_ns,0.007864
prach_top-b11,max_delays_ns,1
prach_top-b11,period_ns,1
prach_top-b11,power_mw,234.949
prach_top-b11,setup_slack_ns,0.017272
prach_top-b11,synth_cells,16409
prach_top-b11,timed_endpoints,14040
prach_top-b11,wire_length_um,272122
prach_top-b12,bench_occasion_cycles,33648
prach_top-b12,cell_area_um2,2715.58
prach_top-b12,core_area_um2,56017.5
prach_top-b12,die_area_um2,57022.6
prach_top-b12,excepted_endpoints,362
prach_top-b12,exceptions,15
prach_top-b12,hold_slack_ns,0.007962
prach_top-b12,max_delays_ns,1
prach_top-b12,period_ns,1
prach_top-b12,power_mw,234.955
prach_top-b12,setup_slack_ns,0.017459
prach_top-b12,synth_cells,16409
prach_top-b12,timed_endpoints,14040
prach_top-b12,wire_length_um,272660
