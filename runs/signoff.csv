name,figure,value
mac_tile,bench_cycles,2048
mac_tile,bench_latency_cycles,8
mac_tile,bench_psum_per_cycle,1
mac_tile,cell_area_um2,2731.61
mac_tile,core_area_um2,4673.59
mac_tile,die_area_um2,4973.59
mac_tile,excepted_endpoints,0
mac_tile,exceptions,2
mac_tile,hold_slack_ns,0.009175
mac_tile,period_ns,0.943
mac_tile,power_mw,10.2127
mac_tile,setup_slack_ns,0.029112
mac_tile,synth_cells,15451
mac_tile,tile_aspect_ratio,1.00614
mac_tile,timed_endpoints,10326
mac_tile,wire_length_um,112088
npu_cluster,bench_cycles,19156
npu_cluster,bench_layer_macs_per_cycle,162.51
npu_cluster,bench_macs_per_cycle,253.4
npu_cluster,bench_macs_per_cycle_conv1x1,253.4
npu_cluster,bench_macs_per_cycle_conv1x1_one_group,212.61
npu_cluster,bench_macs_per_cycle_conv3x3,256
npu_cluster,bench_macs_per_cycle_int13,128
npu_cluster,bench_peak_macs_per_cycle,256
npu_cluster,cell_area_um2,9344.29
npu_cluster,core_area_um2,73338.1
npu_cluster,die_area_um2,74218.1
npu_cluster,die_aspect_ratio,1
npu_cluster,excepted_endpoints,3742
npu_cluster,exceptions,14
npu_cluster,hold_slack_ns,0.006344
npu_cluster,mac_rate_ratio,0.989844
npu_cluster,mac_rate_ratio_int13,0.5
npu_cluster,max_delays_ns,0.943
npu_cluster,period_ns,0.943
npu_cluster,power_mw,182.265
npu_cluster,setup_slack_ns,0.024968
npu_cluster,synth_cells,49502
npu_cluster,timed_endpoints,45894
npu_cluster,wire_length_um,722512
npu_cluster_eco,bench_cycles,15463
npu_cluster_eco,bench_layer_macs_per_cycle,167.41
npu_cluster_eco,bench_macs_per_cycle,253.4
npu_cluster_eco,bench_macs_per_cycle_conv1x1,253.4
npu_cluster_eco,bench_macs_per_cycle_conv3x3,256
npu_cluster_eco,bench_macs_per_cycle_int13,128
npu_cluster_eco,bench_peak_macs_per_cycle,256
npu_cluster_eco,cell_area_um2,9303.12
npu_cluster_eco,core_area_um2,73338.1
npu_cluster_eco,die_area_um2,74218.1
npu_cluster_eco,die_aspect_ratio,1
npu_cluster_eco,excepted_endpoints,3738
npu_cluster_eco,exceptions,14
npu_cluster_eco,hold_slack_ns,0.009736
npu_cluster_eco,mac_rate_ratio,0.989844
npu_cluster_eco,mac_rate_ratio_int13,0.5
npu_cluster_eco,max_delays_ns,0.943
npu_cluster_eco,period_ns,0.943
npu_cluster_eco,power_mw,182.218
npu_cluster_eco,setup_slack_ns,0.019795
npu_cluster_eco,synth_cells,49477
npu_cluster_eco,timed_endpoints,45887
npu_cluster_eco,wire_length_um,702079
