name,figure,value
snowbrush_pf,bench_bist_cycles,5380
snowbrush_pf,bench_chirp_cycles,1024
snowbrush_pf,bench_max_ready_low,1
snowbrush_pf,cell_area_um2,10219.1
snowbrush_pf,core_area_um2,29777
snowbrush_pf,die_area_um2,31299.6
snowbrush_pf,excepted_endpoints,538
snowbrush_pf,exceptions,21
snowbrush_pf,hold_slack_ns,0.007865
snowbrush_pf,max_delays_ns,11
snowbrush_pf,period_ns,1
snowbrush_pf,power_mw,59.9581
snowbrush_pf,setup_slack_ns,0
snowbrush_pf,synth_cells,60380
snowbrush_pf,timed_endpoints,105893
snowbrush_pf,wire_length_um,344468
snowbrush_pf_1100,bench_bist_cycles,5380
snowbrush_pf_1100,bench_chirp_cycles,1024
snowbrush_pf_1100,bench_max_ready_low,1
snowbrush_pf_1100,cell_area_um2,10266.5
snowbrush_pf_1100,core_area_um2,29777
snowbrush_pf_1100,die_area_um2,31299.6
snowbrush_pf_1100,excepted_endpoints,538
snowbrush_pf_1100,exceptions,21
snowbrush_pf_1100,hold_slack_ns,0.00788
snowbrush_pf_1100,max_delays_ns,11.909
snowbrush_pf_1100,period_ns,0.909
snowbrush_pf_1100,power_mw,65.865
snowbrush_pf_1100,setup_slack_ns,0
snowbrush_pf_1100,synth_cells,60380
snowbrush_pf_1100,timed_endpoints,105893
snowbrush_pf_1100,wire_length_um,346310
snowbrush_pf_1_3,bench_bist_cycles,5380
snowbrush_pf_1_3,bench_chirp_cycles,1024
snowbrush_pf_1_3,bench_max_ready_low,1
snowbrush_pf_1_3,cell_area_um2,10258.4
snowbrush_pf_1_3,core_area_um2,29777
snowbrush_pf_1_3,die_area_um2,31299.6
snowbrush_pf_1_3,excepted_endpoints,566
snowbrush_pf_1_3,exceptions,21
snowbrush_pf_1_3,hold_slack_ns,0.008186
snowbrush_pf_1_3,max_delays_ns,11
snowbrush_pf_1_3,period_ns,1
snowbrush_pf_1_3,power_mw,59.723
snowbrush_pf_1_3,setup_slack_ns,0
snowbrush_pf_1_3,synth_cells,59774
snowbrush_pf_1_3,timed_endpoints,106337
snowbrush_pf_1_3,wire_length_um,355460
snowbrush_pf_1_4,bench_bist_cycles,5380
snowbrush_pf_1_4,bench_chirp_cycles,1024
snowbrush_pf_1_4,bench_max_ready_low,1
snowbrush_pf_1_4,cell_area_um2,10258.4
snowbrush_pf_1_4,core_area_um2,29777
snowbrush_pf_1_4,die_area_um2,31299.6
snowbrush_pf_1_4,excepted_endpoints,566
snowbrush_pf_1_4,exceptions,21
snowbrush_pf_1_4,hold_slack_ns,0.008186
snowbrush_pf_1_4,max_delays_ns,11
snowbrush_pf_1_4,period_ns,1
snowbrush_pf_1_4,power_mw,59.724
snowbrush_pf_1_4,setup_slack_ns,0
snowbrush_pf_1_4,synth_cells,59942
snowbrush_pf_1_4,timed_endpoints,106341
snowbrush_pf_1_4,wire_length_um,355740
snowbrush_pf_1_5,bench_bist_cycles,5380
snowbrush_pf_1_5,bench_chirp_cycles,1024
snowbrush_pf_1_5,bench_max_ready_low,1
snowbrush_pf_1_5,cell_area_um2,9896.39
snowbrush_pf_1_5,core_area_um2,29777
snowbrush_pf_1_5,die_area_um2,31299.6
snowbrush_pf_1_5,excepted_endpoints,13078
snowbrush_pf_1_5,exceptions,21
snowbrush_pf_1_5,hold_slack_ns,0.007222
snowbrush_pf_1_5,max_delays_ns,14
snowbrush_pf_1_5,period_ns,1
snowbrush_pf_1_5,power_mw,47.2179
snowbrush_pf_1_5,setup_slack_ns,0
snowbrush_pf_1_5,synth_cells,58146
snowbrush_pf_1_5,timed_endpoints,129872
snowbrush_pf_1_5,wire_length_um,319362
