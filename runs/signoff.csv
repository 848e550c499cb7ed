name,figure,value
gmc,bench_pixels_per_cycle,1.9978
gmc,cell_area_um2,7283.38
gmc,core_area_um2,21766.8
gmc,die_area_um2,23097.6
gmc,excepted_endpoints,4598
gmc,exceptions,14
gmc,hold_slack_ns,0.01285
gmc,max_delays_ns,14.702
gmc,period_ns,0.943
gmc,power_mw,44.6114
gmc,setup_slack_ns,0.032255
gmc,synth_cells,46661
gmc,timed_endpoints,33716
gmc,wire_length_um,242489
