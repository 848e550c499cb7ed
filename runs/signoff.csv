name,figure,value
gmc,bench_pixels_per_cycle,1.9978
gmc,cell_area_um2,7452.74
gmc,core_area_um2,21766.8
gmc,die_area_um2,23097.6
gmc,excepted_endpoints,7974
gmc,exceptions,14
gmc,hold_slack_ns,0.009163
gmc,max_delays_ns,14.702
gmc,period_ns,0.943
gmc,power_mw,44.9072
gmc,setup_slack_ns,0.057946
gmc,synth_cells,46141
gmc,timed_endpoints,33704
gmc,wire_length_um,244507
