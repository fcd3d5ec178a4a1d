name,figure,value
quadrant,bench_cycles,13865
quadrant,bench_hit_lanes,2
quadrant,bench_hits_per_kcycle,2000
quadrant,cell_area_um2,475369
quadrant,core_area_um2,1.96768e+06
quadrant,die_area_um2,2.02942e+06
quadrant,excepted_endpoints,144
quadrant,exceptions,11
quadrant,hold_slack_ns,0.088022
quadrant,max_delays_ns,6.1
quadrant,period_ns,10
quadrant,power_mw,27.5662
quadrant,setup_slack_ns,1.09725
quadrant,synth_cells,22257
quadrant,timed_endpoints,34058
quadrant,wire_length_um,1.8483e+06
