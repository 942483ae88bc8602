name,figure,value
mac_tile,bench_cycles,2048
mac_tile,bench_latency_cycles,8
mac_tile,bench_psum_per_cycle,1
mac_tile,cell_area_um2,2714.36
mac_tile,core_area_um2,4673.59
mac_tile,die_area_um2,4973.59
mac_tile,excepted_endpoints,0
mac_tile,exceptions,2
mac_tile,hold_slack_ns,0.009834
mac_tile,period_ns,0.943
mac_tile,power_mw,10.134
mac_tile,setup_slack_ns,0.038412
mac_tile,synth_cells,15451
mac_tile,tile_aspect_ratio,1.00614
mac_tile,timed_endpoints,10326
mac_tile,wire_length_um,110341
