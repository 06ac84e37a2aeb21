name,figure,value
eldana_lrx,bench_blanking_cycles,45738
eldana_lrx,bench_pixel_cycles,683
eldana_lrx,bench_search_lanes,12
eldana_lrx,cell_area_um2,531140
eldana_lrx,core_area_um2,6.9518e+06
eldana_lrx,die_area_um2,6.99812e+06
eldana_lrx,die_aspect,3.00079
eldana_lrx,excepted_endpoints,280
eldana_lrx,exceptions,12
eldana_lrx,hold_slack_ns,0.142715
eldana_lrx,max_delays_ns,14
eldana_lrx,multicycles,3
eldana_lrx,period_ns,6.667
eldana_lrx,pixel_cycles_over_bound,0.333333
eldana_lrx,power_mw,179.329
eldana_lrx,setup_slack_ns,0.197535
eldana_lrx,synth_cells,15960
eldana_lrx,timed_endpoints,23057
eldana_lrx,wire_length_um,2.95014e+06
eldana_lrx-125,bench_blanking_cycles,45773
eldana_lrx-125,bench_pixel_cycles,683
eldana_lrx-125,bench_search_lanes,12
eldana_lrx-125,cell_area_um2,531140
eldana_lrx-125,core_area_um2,6.9518e+06
eldana_lrx-125,die_area_um2,6.99812e+06
eldana_lrx-125,die_aspect,3.00079
eldana_lrx-125,excepted_endpoints,280
eldana_lrx-125,exceptions,12
eldana_lrx-125,hold_slack_ns,0.142715
eldana_lrx-125,max_delays_ns,12
eldana_lrx-125,multicycles,3
eldana_lrx-125,period_ns,8
eldana_lrx-125,pixel_cycles_over_bound,0.333333
eldana_lrx-125,power_mw,149.471
eldana_lrx-125,setup_slack_ns,1.53053
eldana_lrx-125,synth_cells,15960
eldana_lrx-125,timed_endpoints,23057
eldana_lrx-125,wire_length_um,2.95014e+06
lrx_channel,bench_blanking_cycles,45738
lrx_channel,bench_pixel_cycles,683
lrx_channel,bench_search_lanes,12
lrx_channel,cell_area_um2,573267
lrx_channel,core_area_um2,1.29929e+06
lrx_channel,die_area_um2,1.31898e+06
lrx_channel,excepted_endpoints,474
lrx_channel,exceptions,14
lrx_channel,hold_slack_ns,0.134922
lrx_channel,max_delays_ns,18
lrx_channel,period_ns,6.667
lrx_channel,power_mw,34.206
lrx_channel,setup_slack_ns,0.54477
lrx_channel,synth_cells,23247
lrx_channel,timed_endpoints,23978
lrx_channel,wire_length_um,1.92075e+06
lrx_channel-125,bench_blanking_cycles,45773
lrx_channel-125,bench_pixel_cycles,683
lrx_channel-125,bench_search_lanes,12
lrx_channel-125,cell_area_um2,573267
lrx_channel-125,core_area_um2,1.29929e+06
lrx_channel-125,die_area_um2,1.31898e+06
lrx_channel-125,excepted_endpoints,474
lrx_channel-125,exceptions,14
lrx_channel-125,hold_slack_ns,0.134922
lrx_channel-125,max_delays_ns,12
lrx_channel-125,period_ns,8
lrx_channel-125,power_mw,28.5121
lrx_channel-125,setup_slack_ns,0.906872
lrx_channel-125,synth_cells,23247
lrx_channel-125,timed_endpoints,23978
lrx_channel-125,wire_length_um,1.92075e+06
