name,figure,value
afd_fairshare,bench_cycles,30629
afd_fairshare,bench_decisions_per_cycle,4
afd_fairshare,bench_idle_end_ns,4405
afd_fairshare,bench_idle_start_ns,3572
afd_fairshare,bench_load_end_ns,3358
afd_fairshare,bench_load_start_ns,859
afd_fairshare,cell_area_um2,5744.48
afd_fairshare,core_area_um2,7868.56
afd_fairshare,die_area_um2,8076.59
afd_fairshare,excepted_endpoints,0
afd_fairshare,exceptions,2
afd_fairshare,hold_slack_ns,0.005482
afd_fairshare,period_ns,0.833
afd_fairshare,power_mw,1.88378
afd_fairshare,setup_slack_ns,0.003916
afd_fairshare,synth_cells,40585
afd_fairshare,timed_endpoints,9406
afd_fairshare,wire_length_um,235211
afd_lane,bench_cycles,30629
afd_lane,bench_decisions_per_cycle,4
afd_lane,bench_idle_end_ns,4405
afd_lane,bench_idle_start_ns,3572
afd_lane,bench_load_end_ns,3358
afd_lane,bench_load_start_ns,859
afd_lane,cell_area_um2,2481.01
afd_lane,core_area_um2,6479.99
afd_lane,die_area_um2,6676.65
afd_lane,excepted_endpoints,0
afd_lane,exceptions,2
afd_lane,hold_slack_ns,0.006094
afd_lane,period_ns,0.833
afd_lane,power_mw,14.042
afd_lane,setup_slack_ns,0.024776
afd_lane,synth_cells,17480
afd_lane,timed_endpoints,8020
afd_lane,wire_length_um,111058
jabiru_afd,bench_cycles,30629
jabiru_afd,bench_decisions_per_cycle,4
jabiru_afd,bench_idle_end_ns,4405
jabiru_afd,bench_idle_start_ns,3572
jabiru_afd,bench_load_end_ns,3358
jabiru_afd,bench_load_start_ns,859
jabiru_afd,cell_area_um2,919.444
jabiru_afd,core_area_um2,39348.5
jabiru_afd,decisions_per_ns,4.80192
jabiru_afd,die_area_um2,39424.3
jabiru_afd,excepted_endpoints,562
jabiru_afd,exceptions,16
jabiru_afd,hold_slack_ns,0.003209
jabiru_afd,max_delays_ns,0.833
jabiru_afd,period_ns,0.833
jabiru_afd,power_mw,63.1332
jabiru_afd,setup_slack_ns,0.044157
jabiru_afd,synth_cells,2829
jabiru_afd,timed_endpoints,6194
jabiru_afd,wire_length_um,87091.8
