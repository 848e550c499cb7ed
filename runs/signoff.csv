name,figure,value
gmc,bench_pixels_per_cycle,1.9978
gmc,cell_area_um2,7454.83
gmc,core_area_um2,21766.8
gmc,die_area_um2,23097.6
gmc,excepted_endpoints,6620
gmc,exceptions,14
gmc,hold_slack_ns,0.011185
gmc,max_delays_ns,14.702
gmc,period_ns,0.943
gmc,power_mw,44.8613
gmc,setup_slack_ns,0.056422
gmc,synth_cells,46207
gmc,timed_endpoints,33721
gmc,wire_length_um,247786
