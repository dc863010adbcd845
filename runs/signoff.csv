name,figure,value
harwich_dss,bench_decision_cycles,3.909
harwich_dss,bench_tx_words_per_cycle,1
harwich_dss,cell_area_um2,8482.38
harwich_dss,core_area_um2,24984.7
harwich_dss,die_area_um2,25828
harwich_dss,excepted_endpoints,108522
harwich_dss,exceptions,37
harwich_dss,hold_slack_ns,0.001028
harwich_dss,max_delays_ns,23.31
harwich_dss,period_ns,1.25
harwich_dss,power_mw,86.3215
harwich_dss,setup_slack_ns,0.049356
harwich_dss,synth_cells,54369
harwich_dss,timed_endpoints,66969
harwich_dss,wire_length_um,539120
harwich_dss-1.1,bench_decision_cycles,3.909
harwich_dss-1.1,bench_tx_words_per_cycle,1
harwich_dss-1.1,cell_area_um2,8612.06
harwich_dss-1.1,core_area_um2,24984.7
harwich_dss-1.1,die_area_um2,25828
harwich_dss-1.1,excepted_endpoints,110424
harwich_dss-1.1,exceptions,37
harwich_dss-1.1,hold_slack_ns,0.010814
harwich_dss-1.1,max_delays_ns,23.31
harwich_dss-1.1,period_ns,1.25
harwich_dss-1.1,power_mw,84.491
harwich_dss-1.1,setup_slack_ns,0.027985
harwich_dss-1.1,synth_cells,52309
harwich_dss-1.1,timed_endpoints,64414
harwich_dss-1.1,wire_length_um,439958
harwich_dss_1g,bench_decision_cycles,3.909
harwich_dss_1g,bench_tx_words_per_cycle,1
harwich_dss_1g,cell_area_um2,9285.72
harwich_dss_1g,core_area_um2,24984.7
harwich_dss_1g,die_area_um2,25828
harwich_dss_1g,excepted_endpoints,108158
harwich_dss_1g,exceptions,38
harwich_dss_1g,hold_slack_ns,0.015917
harwich_dss_1g,max_delays_ns,22.56
harwich_dss_1g,period_ns,1
harwich_dss_1g,power_mw,103.489
harwich_dss_1g,setup_slack_ns,0.022336
harwich_dss_1g,synth_cells,53617
harwich_dss_1g,timed_endpoints,54255
harwich_dss_1g,wire_length_um,449829
harwich_dss_1g-1.3,bench_decision_cycles,3.909
harwich_dss_1g-1.3,bench_tx_words_per_cycle,1
harwich_dss_1g-1.3,cell_area_um2,8582.44
harwich_dss_1g-1.3,core_area_um2,24984.7
harwich_dss_1g-1.3,die_area_um2,25828
harwich_dss_1g-1.3,excepted_endpoints,108460
harwich_dss_1g-1.3,exceptions,38
harwich_dss_1g-1.3,hold_slack_ns,0.011084
harwich_dss_1g-1.3,max_delays_ns,22.56
harwich_dss_1g-1.3,period_ns,1
harwich_dss_1g-1.3,power_mw,103.45
harwich_dss_1g-1.3,setup_slack_ns,0.03611
harwich_dss_1g-1.3,synth_cells,53617
harwich_dss_1g-1.3,timed_endpoints,54369
harwich_dss_1g-1.3,wire_length_um,445110
