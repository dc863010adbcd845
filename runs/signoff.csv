name,figure,value
harwich_dss,bench_decision_cycles,3.909
harwich_dss,bench_tx_words_per_cycle,1
harwich_dss,cell_area_um2,8417.62
harwich_dss,core_area_um2,24776.1
harwich_dss,die_area_um2,25615.9
harwich_dss,excepted_endpoints,29446
harwich_dss,exceptions,32
harwich_dss,hold_slack_ns,0.004887
harwich_dss,max_delays_ns,23.31
harwich_dss,period_ns,1.25
harwich_dss,power_mw,84.3562
harwich_dss,setup_slack_ns,0.033324
harwich_dss,synth_cells,51807
harwich_dss,timed_endpoints,53885
harwich_dss,wire_length_um,413966
