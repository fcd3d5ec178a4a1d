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
quadrant_110,bench_cycles,12766
quadrant_110,bench_hit_lanes,2
quadrant_110,bench_hits_per_kcycle,2000
quadrant_110,cell_area_um2,487179
quadrant_110,core_area_um2,1.97116e+06
quadrant_110,die_area_um2,2.03297e+06
quadrant_110,excepted_endpoints,240
quadrant_110,exceptions,15
quadrant_110,hold_slack_ns,0.110497
quadrant_110,max_delays_ns,6.4
quadrant_110,period_ns,9.09
quadrant_110,power_mw,30.7484
quadrant_110,setup_slack_ns,0.562343
quadrant_110,synth_cells,22628
quadrant_110,timed_endpoints,34234
quadrant_110,wire_length_um,1.89405e+06
quadrant_eco,bench_cycles,12766
quadrant_eco,bench_hit_lanes,2
quadrant_eco,bench_hits_per_kcycle,2000
quadrant_eco,cell_area_um2,486357
quadrant_eco,core_area_um2,1.97116e+06
quadrant_eco,die_area_um2,2.03297e+06
quadrant_eco,excepted_endpoints,240
quadrant_eco,exceptions,15
quadrant_eco,hold_slack_ns,0.082511
quadrant_eco,max_delays_ns,6.1
quadrant_eco,period_ns,10
quadrant_eco,power_mw,28.2844
quadrant_eco,setup_slack_ns,0.605774
quadrant_eco,synth_cells,22625
quadrant_eco,timed_endpoints,34234
quadrant_eco,wire_length_um,1.8868e+06
quadrant_late_bin,bench_cycles,12766
quadrant_late_bin,bench_hit_lanes,2
quadrant_late_bin,bench_hits_per_kcycle,2000
quadrant_late_bin,cell_area_um2,491379
quadrant_late_bin,core_area_um2,1.97116e+06
quadrant_late_bin,die_area_um2,2.03297e+06
quadrant_late_bin,excepted_endpoints,240
quadrant_late_bin,exceptions,15
quadrant_late_bin,hold_slack_ns,0.082603
quadrant_late_bin,max_delays_ns,6.1
quadrant_late_bin,period_ns,10
quadrant_late_bin,power_mw,28.2979
quadrant_late_bin,setup_slack_ns,0.607297
quadrant_late_bin,synth_cells,22462
quadrant_late_bin,timed_endpoints,34242
quadrant_late_bin,wire_length_um,1.89062e+06
quadrant_metal_eco,bench_cycles,12766
quadrant_metal_eco,bench_hit_lanes,2
quadrant_metal_eco,bench_hits_per_kcycle,2000
quadrant_metal_eco,cell_area_um2,491379
quadrant_metal_eco,core_area_um2,1.97116e+06
quadrant_metal_eco,die_area_um2,2.03297e+06
quadrant_metal_eco,excepted_endpoints,240
quadrant_metal_eco,exceptions,15
quadrant_metal_eco,hold_slack_ns,0.082622
quadrant_metal_eco,max_delays_ns,6.1
quadrant_metal_eco,period_ns,10
quadrant_metal_eco,power_mw,28.1861
quadrant_metal_eco,setup_slack_ns,0.607188
quadrant_metal_eco,synth_cells,22456
quadrant_metal_eco,timed_endpoints,34242
quadrant_metal_eco,wire_length_um,1.89082e+06
quadrant_stream_fixes,bench_cycles,12766
quadrant_stream_fixes,bench_hit_lanes,2
quadrant_stream_fixes,bench_hits_per_kcycle,2000
quadrant_stream_fixes,cell_area_um2,491379
quadrant_stream_fixes,core_area_um2,1.97116e+06
quadrant_stream_fixes,die_area_um2,2.03297e+06
quadrant_stream_fixes,excepted_endpoints,240
quadrant_stream_fixes,exceptions,15
quadrant_stream_fixes,hold_slack_ns,0.082622
quadrant_stream_fixes,max_delays_ns,6.1
quadrant_stream_fixes,period_ns,10
quadrant_stream_fixes,power_mw,28.1861
quadrant_stream_fixes,setup_slack_ns,0.607188
quadrant_stream_fixes,synth_cells,22456
quadrant_stream_fixes,timed_endpoints,34242
quadrant_stream_fixes,wire_length_um,1.89082e+06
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
tdca_110,bench_cycles,12766
tdca_110,bench_hit_lanes,2
tdca_110,bench_hits_per_kcycle,2000
tdca_110,cell_area_um2,224534
tdca_110,core_area_um2,1.00569e+07
tdca_110,die_area_um2,1.00932e+07
tdca_110,excepted_endpoints,336
tdca_110,exceptions,15
tdca_110,hold_slack_ns,0.054699
tdca_110,max_delays_ns,4
tdca_110,period_ns,9.09
tdca_110,power_mw,141.864
tdca_110,setup_slack_ns,0.725816
tdca_110,synth_cells,5499
tdca_110,timed_endpoints,21870
tdca_110,wire_length_um,2.13354e+06
tdca_110_stream_fixes,bench_cycles,12773
tdca_110_stream_fixes,bench_hit_lanes,2
tdca_110_stream_fixes,bench_hits_per_kcycle,2000
tdca_110_stream_fixes,cell_area_um2,234803
tdca_110_stream_fixes,core_area_um2,1.00569e+07
tdca_110_stream_fixes,die_area_um2,1.00932e+07
tdca_110_stream_fixes,excepted_endpoints,384
tdca_110_stream_fixes,exceptions,15
tdca_110_stream_fixes,hold_slack_ns,0.062627
tdca_110_stream_fixes,max_delays_ns,4
tdca_110_stream_fixes,period_ns,9.09
tdca_110_stream_fixes,power_mw,141.941
tdca_110_stream_fixes,setup_slack_ns,0.655051
tdca_110_stream_fixes,synth_cells,6000
tdca_110_stream_fixes,timed_endpoints,22637
tdca_110_stream_fixes,wire_length_um,2.15108e+06
tdca_eco,bench_cycles,12766
tdca_eco,bench_hit_lanes,2
tdca_eco,bench_hits_per_kcycle,2000
tdca_eco,cell_area_um2,236315
tdca_eco,core_area_um2,1.00569e+07
tdca_eco,die_area_um2,1.00932e+07
tdca_eco,excepted_endpoints,336
tdca_eco,exceptions,15
tdca_eco,hold_slack_ns,0.039646
tdca_eco,max_delays_ns,7.7
tdca_eco,period_ns,10
tdca_eco,power_mw,130.532
tdca_eco,setup_slack_ns,0.638697
tdca_eco,synth_cells,5492
tdca_eco,timed_endpoints,21870
tdca_eco,wire_length_um,2.25956e+06
tdca_late_bin,bench_cycles,12766
tdca_late_bin,bench_hit_lanes,2
tdca_late_bin,bench_hits_per_kcycle,2000
tdca_late_bin,cell_area_um2,240564
tdca_late_bin,core_area_um2,1.00569e+07
tdca_late_bin,die_area_um2,1.00932e+07
tdca_late_bin,excepted_endpoints,336
tdca_late_bin,exceptions,15
tdca_late_bin,hold_slack_ns,0.039646
tdca_late_bin,max_delays_ns,7.7
tdca_late_bin,period_ns,10
tdca_late_bin,power_mw,130.588
tdca_late_bin,setup_slack_ns,0.636277
tdca_late_bin,synth_cells,5498
tdca_late_bin,timed_endpoints,21870
tdca_late_bin,wire_length_um,2.26108e+06
tdca_metal_eco,bench_cycles,12766
tdca_metal_eco,bench_hit_lanes,2
tdca_metal_eco,bench_hits_per_kcycle,2000
tdca_metal_eco,cell_area_um2,240564
tdca_metal_eco,core_area_um2,1.00569e+07
tdca_metal_eco,die_area_um2,1.00932e+07
tdca_metal_eco,excepted_endpoints,336
tdca_metal_eco,exceptions,15
tdca_metal_eco,hold_slack_ns,0.039672
tdca_metal_eco,max_delays_ns,7.7
tdca_metal_eco,period_ns,10
tdca_metal_eco,power_mw,130.081
tdca_metal_eco,setup_slack_ns,0.637667
tdca_metal_eco,synth_cells,5473
tdca_metal_eco,timed_endpoints,21870
tdca_metal_eco,wire_length_um,2.26251e+06
tdca_stream_fixes,bench_cycles,12766
tdca_stream_fixes,bench_hit_lanes,2
tdca_stream_fixes,bench_hits_per_kcycle,2000
tdca_stream_fixes,cell_area_um2,236587
tdca_stream_fixes,core_area_um2,1.00569e+07
tdca_stream_fixes,die_area_um2,1.00932e+07
tdca_stream_fixes,excepted_endpoints,384
tdca_stream_fixes,exceptions,15
tdca_stream_fixes,hold_slack_ns,0.050442
tdca_stream_fixes,max_delays_ns,7.7
tdca_stream_fixes,period_ns,10
tdca_stream_fixes,power_mw,130.673
tdca_stream_fixes,setup_slack_ns,0.100916
tdca_stream_fixes,synth_cells,6000
tdca_stream_fixes,timed_endpoints,22637
tdca_stream_fixes,wire_length_um,2.12665e+06
