name,figure,value
gmc,bench_pixels_per_cycle,1.9978
gmc,cell_area_um2,7190.97
gmc,core_area_um2,21766.8
gmc,die_area_um2,23097.6
gmc,excepted_endpoints,4662
gmc,exceptions,14
gmc,hold_slack_ns,0.006969
gmc,max_delays_ns,14.702
gmc,period_ns,0.943
gmc,power_mw,35.3834
gmc,setup_slack_ns,0.022143
gmc,synth_cells,45899
gmc,timed_endpoints,33900
gmc,wire_length_um,240353
gmc3,bench_pixels_per_cycle,2.9719
gmc3,cell_area_um2,9298.25
gmc3,core_area_um2,25436.9
gmc3,die_area_um2,26873.9
gmc3,excepted_endpoints,4706
gmc3,exceptions,14
gmc3,hold_slack_ns,0.006674
gmc3,max_delays_ns,14.702
gmc3,period_ns,0.943
gmc3,power_mw,49.5506
gmc3,setup_slack_ns,0.026334
gmc3,synth_cells,61101
gmc3,timed_endpoints,40906
gmc3,wire_length_um,296072
gmc3_metal,bench_pixels_per_cycle,2.9719
gmc3_metal,cell_area_um2,9323.98
gmc3_metal,core_area_um2,25436.9
gmc3_metal,die_area_um2,26873.9
gmc3_metal,excepted_endpoints,4692
gmc3_metal,exceptions,14
gmc3_metal,hold_slack_ns,0.005792
gmc3_metal,max_delays_ns,14.702
gmc3_metal,period_ns,0.943
gmc3_metal,power_mw,49.573
gmc3_metal,setup_slack_ns,0.026015
gmc3_metal,synth_cells,61027
gmc3_metal,timed_endpoints,40872
gmc3_metal,wire_length_um,298577
gmc_fast,bench_pixels_per_cycle,1.9978
gmc_fast,cell_area_um2,7185.42
gmc_fast,core_area_um2,21766.8
gmc_fast,die_area_um2,23097.6
gmc_fast,excepted_endpoints,4662
gmc_fast,exceptions,14
gmc_fast,hold_slack_ns,0.005753
gmc_fast,max_delays_ns,14.629
gmc_fast,period_ns,0.87
gmc_fast,power_mw,38.1166
gmc_fast,setup_slack_ns,0.011403
gmc_fast,synth_cells,46295
gmc_fast,timed_endpoints,33900
gmc_fast,wire_length_um,239785
gmc_fast_metal,bench_pixels_per_cycle,1.9978
gmc_fast_metal,cell_area_um2,7257.18
gmc_fast_metal,core_area_um2,21766.8
gmc_fast_metal,die_area_um2,23097.6
gmc_fast_metal,excepted_endpoints,4648
gmc_fast_metal,exceptions,14
gmc_fast_metal,hold_slack_ns,0.005944
gmc_fast_metal,max_delays_ns,14.629
gmc_fast_metal,period_ns,0.87
gmc_fast_metal,power_mw,38.123
gmc_fast_metal,setup_slack_ns,0.025218
gmc_fast_metal,synth_cells,46690
gmc_fast_metal,timed_endpoints,33870
gmc_fast_metal,wire_length_um,243066
gmc_metal,bench_pixels_per_cycle,1.9978
gmc_metal,cell_area_um2,7255.47
gmc_metal,core_area_um2,21766.8
gmc_metal,die_area_um2,23097.6
gmc_metal,excepted_endpoints,4648
gmc_metal,exceptions,14
gmc_metal,hold_slack_ns,0.005601
gmc_metal,max_delays_ns,14.702
gmc_metal,period_ns,0.943
gmc_metal,power_mw,35.2083
gmc_metal,setup_slack_ns,0.026952
gmc_metal,synth_cells,46939
gmc_metal,timed_endpoints,33866
gmc_metal,wire_length_um,243419
