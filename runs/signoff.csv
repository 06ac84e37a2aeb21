name,figure,value
eldana_lrx,bench_blanking_cycles,49618
eldana_lrx,bench_pixel_cycles,683
eldana_lrx,bench_search_lanes,12
eldana_lrx,cell_area_um2,441318
eldana_lrx,core_area_um2,6.84201e+06
eldana_lrx,die_area_um2,6.88795e+06
eldana_lrx,die_aspect,2.9979
eldana_lrx,excepted_endpoints,22
eldana_lrx,exceptions,12
eldana_lrx,hold_slack_ns,0.090506
eldana_lrx,max_delays_ns,12
eldana_lrx,period_ns,8
eldana_lrx,pixel_cycles_over_bound,0.333333
eldana_lrx,power_mw,198.979
eldana_lrx,setup_slack_ns,0.246599
eldana_lrx,synth_cells,16541
eldana_lrx,timed_endpoints,20458
eldana_lrx,wire_length_um,2.86152e+06
lrx_channel,bench_blanking_cycles,49618
lrx_channel,bench_pixel_cycles,683
lrx_channel,bench_search_lanes,12
lrx_channel,cell_area_um2,567125
lrx_channel,core_area_um2,1.22956e+06
lrx_channel,die_area_um2,1.24867e+06
lrx_channel,excepted_endpoints,478
lrx_channel,exceptions,16
lrx_channel,hold_slack_ns,0.136749
lrx_channel,max_delays_ns,12
lrx_channel,period_ns,8
lrx_channel,power_mw,40.7186
lrx_channel,setup_slack_ns,1.36444
lrx_channel,synth_cells,26786
lrx_channel,timed_endpoints,22172
lrx_channel,wire_length_um,1.4553e+06
