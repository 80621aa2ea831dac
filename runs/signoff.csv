name,figure,value
bas,bench_bist_cycles,5130
bas,bench_iteration_cycles,57681
bas,cell_area_um2,22434.9
bas,core_area_um2,64738.1
bas,die_area_um2,67189.9
bas,excepted_endpoints,3167
bas,exceptions,21
bas,hold_slack_ns,0.00905
bas,max_delays_ns,1.111
bas,period_ns,1.111
bas,power_mw,158.803
bas,setup_slack_ns,0.02991
bas,synth_cells,133890
bas,timed_endpoints,259340
bas,wire_length_um,1.43889e+06
