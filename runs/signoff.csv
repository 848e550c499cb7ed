name,figure,value
gmc,bench_pixels_per_cycle,1.9978
gmc,cell_area_um2,7276.56
gmc,core_area_um2,21766.8
gmc,die_area_um2,23097.6
gmc,excepted_endpoints,4598
gmc,exceptions,14
gmc,hold_slack_ns,0.012297
gmc,max_delays_ns,14.702
gmc,period_ns,0.943
gmc,power_mw,44.6058
gmc,setup_slack_ns,0.041282
gmc,synth_cells,46667
gmc,timed_endpoints,33716
gmc,wire_length_um,238758
gmc3,bench_pixels_per_cycle,2.9719
gmc3,cell_area_um2,9270.8
gmc3,core_area_um2,25436.9
gmc3,die_area_um2,26873.9
gmc3,excepted_endpoints,4640
gmc3,exceptions,14
gmc3,hold_slack_ns,0.011383
gmc3,max_delays_ns,14.702
gmc3,period_ns,0.943
gmc3,power_mw,59.3672
gmc3,setup_slack_ns,0.058765
gmc3,synth_cells,60496
gmc3,timed_endpoints,40684
gmc3,wire_length_um,295922
gmc3_eco,bench_pixels_per_cycle,2.9719
gmc3_eco,cell_area_um2,9276.93
gmc3_eco,core_area_um2,25436.9
gmc3_eco,die_area_um2,26873.9
gmc3_eco,excepted_endpoints,4678
gmc3_eco,exceptions,14
gmc3_eco,hold_slack_ns,0.01144
gmc3_eco,max_delays_ns,14.702
gmc3_eco,period_ns,0.943
gmc3_eco,power_mw,59.3717
gmc3_eco,setup_slack_ns,0.019103
gmc3_eco,synth_cells,60563
gmc3_eco,timed_endpoints,40694
gmc3_eco,wire_length_um,300383
gmc_eco,bench_pixels_per_cycle,1.9978
gmc_eco,cell_area_um2,7288.79
gmc_eco,core_area_um2,21766.8
gmc_eco,die_area_um2,23097.6
gmc_eco,excepted_endpoints,4636
gmc_eco,exceptions,14
gmc_eco,hold_slack_ns,0.012299
gmc_eco,max_delays_ns,14.702
gmc_eco,period_ns,0.943
gmc_eco,power_mw,44.6102
gmc_eco,setup_slack_ns,0.035539
gmc_eco,synth_cells,46735
gmc_eco,timed_endpoints,33726
gmc_eco,wire_length_um,241815
gmc_fast,bench_pixels_per_cycle,1.9978
gmc_fast,cell_area_um2,7266.61
gmc_fast,core_area_um2,21766.8
gmc_fast,die_area_um2,23097.6
gmc_fast,excepted_endpoints,4598
gmc_fast,exceptions,14
gmc_fast,hold_slack_ns,0.01221
gmc_fast,max_delays_ns,14.629
gmc_fast,period_ns,0.87
gmc_fast,power_mw,48.3366
gmc_fast,setup_slack_ns,0.030959
gmc_fast,synth_cells,46386
gmc_fast,timed_endpoints,33720
gmc_fast,wire_length_um,234945
gmc_fast_eco,bench_pixels_per_cycle,1.9978
gmc_fast_eco,cell_area_um2,7273.66
gmc_fast_eco,core_area_um2,21766.8
gmc_fast_eco,die_area_um2,23097.6
gmc_fast_eco,excepted_endpoints,4636
gmc_fast_eco,exceptions,14
gmc_fast_eco,hold_slack_ns,0.012217
gmc_fast_eco,max_delays_ns,14.629
gmc_fast_eco,period_ns,0.87
gmc_fast_eco,power_mw,48.3422
gmc_fast_eco,setup_slack_ns,0.014409
gmc_fast_eco,synth_cells,46458
gmc_fast_eco,timed_endpoints,33730
gmc_fast_eco,wire_length_um,238454
