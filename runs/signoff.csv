name,figure,value
bas,bench_bist_cycles,5130
bas,bench_iteration_cycles,56901
bas,cell_area_um2,16463.2
bas,core_area_um2,55673.2
bas,die_area_um2,57947.7
bas,excepted_endpoints,1655
bas,exceptions,19
bas,hold_slack_ns,0.00905
bas,max_delays_ns,1.111
bas,period_ns,1.111
bas,power_mw,149.335
bas,setup_slack_ns,0.044124
bas,synth_cells,96025
bas,timed_endpoints,198401
bas,wire_length_um,1.05881e+06
