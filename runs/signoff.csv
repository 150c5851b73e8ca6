name,figure,value
prach_occ-a,bench_occasion_cycles,33477
prach_occ-a,cell_area_um2,3685.39
prach_occ-a,core_area_um2,7901.66
prach_occ-a,die_area_um2,8258.11
prach_occ-a,excepted_endpoints,0
prach_occ-a,exceptions,2
prach_occ-a,hold_slack_ns,0.007927
prach_occ-a,period_ns,1
prach_occ-a,power_mw,52.9451
prach_occ-a,setup_slack_ns,0.049057
prach_occ-a,synth_cells,26391
prach_occ-a,timed_endpoints,13382
prach_occ-a,wire_length_um,142600
prach_top-a,bench_occasion_cycles,33582
prach_top-a,cell_area_um2,2496.07
prach_top-a,core_area_um2,56017.5
prach_top-a,die_area_um2,57022.6
prach_top-a,excepted_endpoints,362
prach_top-a,exceptions,16
prach_top-a,hold_slack_ns,-0.009271
prach_top-a,max_delays_ns,1
prach_top-a,period_ns,1
prach_top-a,power_mw,234.567
prach_top-a,setup_slack_ns,-0.021532
prach_top-a,synth_cells,16110
prach_top-a,timed_endpoints,13712
prach_top-a,wire_length_um,260099
