name,figure,value
gmc,bench_pixels_per_cycle,1.9978
gmc,cell_area_um2,7193.67
gmc,core_area_um2,21766.8
gmc,die_area_um2,23097.6
gmc,excepted_endpoints,4640
gmc,exceptions,14
gmc,hold_slack_ns,0.006358
gmc,max_delays_ns,14.702
gmc,period_ns,0.943
gmc,power_mw,35.0673
gmc,setup_slack_ns,0.025801
gmc,synth_cells,46526
gmc,timed_endpoints,33744
gmc,wire_length_um,242212
gmc3,bench_pixels_per_cycle,2.9719
gmc3,cell_area_um2,9215.8
gmc3,core_area_um2,25436.9
gmc3,die_area_um2,26873.9
gmc3,excepted_endpoints,4684
gmc3,exceptions,14
gmc3,hold_slack_ns,0.007723
gmc3,max_delays_ns,14.702
gmc3,period_ns,0.943
gmc3,power_mw,49.5689
gmc3,setup_slack_ns,0.033304
gmc3,synth_cells,60443
gmc3,timed_endpoints,40714
gmc3,wire_length_um,294129
gmc_fast,bench_pixels_per_cycle,1.9978
gmc_fast,cell_area_um2,7179.85
gmc_fast,core_area_um2,21766.8
gmc_fast,die_area_um2,23097.6
gmc_fast,excepted_endpoints,4640
gmc_fast,exceptions,14
gmc_fast,hold_slack_ns,0.003864
gmc_fast,max_delays_ns,14.629
gmc_fast,period_ns,0.87
gmc_fast,power_mw,38.0185
gmc_fast,setup_slack_ns,0.018582
gmc_fast,synth_cells,46298
gmc_fast,timed_endpoints,33748
gmc_fast,wire_length_um,242109
