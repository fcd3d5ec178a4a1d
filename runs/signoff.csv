name,figure,value
quadrant,bench_cycles,12766
quadrant,bench_hit_lanes,2
quadrant,bench_hits_per_kcycle,2000
quadrant,cell_area_um2,478904
quadrant,core_area_um2,1.97116e+06
quadrant,die_area_um2,2.03297e+06
quadrant,excepted_endpoints,240
quadrant,exceptions,15
quadrant,hold_slack_ns,0.097153
quadrant,max_delays_ns,6.1
quadrant,period_ns,10
quadrant,power_mw,27.7363
quadrant,setup_slack_ns,0.96854
quadrant,synth_cells,22625
quadrant,timed_endpoints,34234
quadrant,wire_length_um,1.86969e+06
tdca,bench_cycles,12766
tdca,bench_hit_lanes,2
tdca,bench_hits_per_kcycle,2000
tdca,cell_area_um2,231748
tdca,core_area_um2,1.00569e+07
tdca,die_area_um2,1.00932e+07
tdca,excepted_endpoints,336
tdca,exceptions,15
tdca,hold_slack_ns,0.027232
tdca,max_delays_ns,7.7
tdca,period_ns,10
tdca,power_mw,127.818
tdca,setup_slack_ns,1.11534
tdca,synth_cells,5492
tdca,timed_endpoints,21870
tdca,wire_length_um,2.23366e+06
