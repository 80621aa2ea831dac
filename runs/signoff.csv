name,figure,value
bas,bench_bist_cycles,5130
bas,bench_iteration_cycles,57681
bas,cell_area_um2,21541.2
bas,core_area_um2,64738.1
bas,die_area_um2,67189.9
bas,excepted_endpoints,1639
bas,exceptions,19
bas,hold_slack_ns,0.009349
bas,max_delays_ns,1.111
bas,period_ns,1.111
bas,power_mw,157.642
bas,setup_slack_ns,0.044124
bas,synth_cells,128673
bas,timed_endpoints,251722
bas,wire_length_um,1.48098e+06
