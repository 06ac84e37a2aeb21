name,figure,value
eldana_lrx,bench_blanking_cycles,45738
eldana_lrx,bench_pixel_cycles,683
eldana_lrx,bench_search_lanes,12
eldana_lrx,cell_area_um2,520272
eldana_lrx,core_area_um2,6.9518e+06
eldana_lrx,die_area_um2,6.99812e+06
eldana_lrx,die_aspect,3.00079
eldana_lrx,excepted_endpoints,280
eldana_lrx,exceptions,12
eldana_lrx,hold_slack_ns,0.127558
eldana_lrx,max_delays_ns,14
eldana_lrx,multicycles,3
eldana_lrx,period_ns,6.667
eldana_lrx,pixel_cycles_over_bound,0.333333
eldana_lrx,power_mw,171.588
eldana_lrx,setup_slack_ns,0.280814
eldana_lrx,synth_cells,15736
eldana_lrx,timed_endpoints,22985
eldana_lrx,wire_length_um,2.82521e+06
eldana_lrx-125,bench_blanking_cycles,45771
eldana_lrx-125,bench_pixel_cycles,683
eldana_lrx-125,bench_search_lanes,12
eldana_lrx-125,cell_area_um2,520272
eldana_lrx-125,core_area_um2,6.9518e+06
eldana_lrx-125,die_area_um2,6.99812e+06
eldana_lrx-125,die_aspect,3.00079
eldana_lrx-125,excepted_endpoints,280
eldana_lrx-125,exceptions,12
eldana_lrx-125,hold_slack_ns,0.127558
eldana_lrx-125,max_delays_ns,12
eldana_lrx-125,multicycles,3
eldana_lrx-125,period_ns,8
eldana_lrx-125,pixel_cycles_over_bound,0.333333
eldana_lrx-125,power_mw,143.018
eldana_lrx-125,setup_slack_ns,1.61381
eldana_lrx-125,synth_cells,15736
eldana_lrx-125,timed_endpoints,22985
eldana_lrx-125,wire_length_um,2.82521e+06
lrx_channel,bench_blanking_cycles,45738
lrx_channel,bench_pixel_cycles,683
lrx_channel,bench_search_lanes,12
lrx_channel,cell_area_um2,566672
lrx_channel,core_area_um2,1.29929e+06
lrx_channel,die_area_um2,1.31898e+06
lrx_channel,excepted_endpoints,474
lrx_channel,exceptions,14
lrx_channel,hold_slack_ns,0.129716
lrx_channel,max_delays_ns,18
lrx_channel,period_ns,6.667
lrx_channel,power_mw,32.391
lrx_channel,setup_slack_ns,0.585324
lrx_channel,synth_cells,22994
lrx_channel,timed_endpoints,24042
lrx_channel,wire_length_um,1.38823e+06
lrx_channel-125,bench_blanking_cycles,45771
lrx_channel-125,bench_pixel_cycles,683
lrx_channel-125,bench_search_lanes,12
lrx_channel-125,cell_area_um2,566672
lrx_channel-125,core_area_um2,1.29929e+06
lrx_channel-125,die_area_um2,1.31898e+06
lrx_channel-125,excepted_endpoints,474
lrx_channel-125,exceptions,14
lrx_channel-125,hold_slack_ns,0.129716
lrx_channel-125,max_delays_ns,12
lrx_channel-125,period_ns,8
lrx_channel-125,power_mw,26.9991
lrx_channel-125,setup_slack_ns,1.67917
lrx_channel-125,synth_cells,22994
lrx_channel-125,timed_endpoints,24042
lrx_channel-125,wire_length_um,1.38823e+06
