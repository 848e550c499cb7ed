name,figure,value
gmc,bench_pixels_per_cycle,1.9978
gmc,cell_area_um2,7188.57
gmc,core_area_um2,21766.8
gmc,die_area_um2,23097.6
gmc,excepted_endpoints,4640
gmc,exceptions,14
gmc,hold_slack_ns,0.006633
gmc,max_delays_ns,14.702
gmc,period_ns,0.943
gmc,power_mw,35.0556
gmc,setup_slack_ns,0.023438
gmc,synth_cells,46526
gmc,timed_endpoints,33744
gmc,wire_length_um,238879
gmc3,bench_pixels_per_cycle,2.9719
gmc3,cell_area_um2,9210.07
gmc3,core_area_um2,25436.9
gmc3,die_area_um2,26873.9
gmc3,excepted_endpoints,4684
gmc3,exceptions,14
gmc3,hold_slack_ns,0.007373
gmc3,max_delays_ns,14.702
gmc3,period_ns,0.943
gmc3,power_mw,49.464
gmc3,setup_slack_ns,0.023669
gmc3,synth_cells,60443
gmc3,timed_endpoints,40714
gmc3,wire_length_um,294838
gmc_fast,bench_pixels_per_cycle,1.9978
gmc_fast,cell_area_um2,7178.29
gmc_fast,core_area_um2,21766.8
gmc_fast,die_area_um2,23097.6
gmc_fast,excepted_endpoints,4640
gmc_fast,exceptions,14
gmc_fast,hold_slack_ns,0.005612
gmc_fast,max_delays_ns,14.629
gmc_fast,period_ns,0.87
gmc_fast,power_mw,38.0196
gmc_fast,setup_slack_ns,0.02318
gmc_fast,synth_cells,46233
gmc_fast,timed_endpoints,33748
gmc_fast,wire_length_um,239552
