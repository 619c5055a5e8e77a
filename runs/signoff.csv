name,figure,value
d2d_adapter,bench_block_rx_gbps,2171.79
d2d_adapter,bench_block_tx_gbps,2171.79
d2d_adapter,bench_cycles,10710
d2d_adapter,bench_module_rx_gbps,271.47
d2d_adapter,bench_module_tx_gbps,271.47
d2d_adapter,bench_rx_latency_cycles,7
d2d_adapter,bench_rx_latency_spread_cycles,0
d2d_adapter,bench_tx_latency_cycles,4
d2d_adapter,bench_tx_latency_spread_cycles,0
d2d_adapter,cell_area_um2,7187.3
d2d_adapter,core_area_um2,137385
d2d_adapter,die_area_um2,137385
d2d_adapter,excepted_endpoints,360
d2d_adapter,exceptions,8
d2d_adapter,hold_slack_ns,0.0117
d2d_adapter,max_delays_ns,0.943
d2d_adapter,period_ns,0.943
d2d_adapter,power_mw,259.725
d2d_adapter,setup_slack_ns,0.023711
d2d_adapter,synth_cells,14735
d2d_adapter,timed_endpoints,49868
d2d_adapter,wire_length_um,1.17856e+06
d2d_adapter_eco,bench_block_rx_gbps,2171.79
d2d_adapter_eco,bench_block_tx_gbps,2171.79
d2d_adapter_eco,bench_cycles,10710
d2d_adapter_eco,bench_module_rx_gbps,271.47
d2d_adapter_eco,bench_module_tx_gbps,271.47
d2d_adapter_eco,bench_rx_latency_cycles,7
d2d_adapter_eco,bench_rx_latency_spread_cycles,0
d2d_adapter_eco,bench_tx_latency_cycles,4
d2d_adapter_eco,bench_tx_latency_spread_cycles,0
d2d_adapter_eco,cell_area_um2,8629.83
d2d_adapter_eco,core_area_um2,137385
d2d_adapter_eco,die_area_um2,137385
d2d_adapter_eco,excepted_endpoints,360
d2d_adapter_eco,exceptions,8
d2d_adapter_eco,hold_slack_ns,0.011581
d2d_adapter_eco,max_delays_ns,0.943
d2d_adapter_eco,period_ns,0.943
d2d_adapter_eco,power_mw,283.384
d2d_adapter_eco,setup_slack_ns,0.044021
d2d_adapter_eco,synth_cells,14736
d2d_adapter_eco,timed_endpoints,49868
d2d_adapter_eco,wire_length_um,1.20075e+06
d2d_adapter_map_eco,bench_block_rx_gbps,2171.79
d2d_adapter_map_eco,bench_block_tx_gbps,2171.79
d2d_adapter_map_eco,bench_cycles,10710
d2d_adapter_map_eco,bench_module_rx_gbps,271.47
d2d_adapter_map_eco,bench_module_tx_gbps,271.47
d2d_adapter_map_eco,bench_rx_latency_cycles,7
d2d_adapter_map_eco,bench_rx_latency_spread_cycles,0
d2d_adapter_map_eco,bench_tx_latency_cycles,4
d2d_adapter_map_eco,bench_tx_latency_spread_cycles,0
d2d_adapter_map_eco,cell_area_um2,8629.83
d2d_adapter_map_eco,core_area_um2,137385
d2d_adapter_map_eco,die_area_um2,137385
d2d_adapter_map_eco,excepted_endpoints,360
d2d_adapter_map_eco,exceptions,8
d2d_adapter_map_eco,hold_slack_ns,0.011577
d2d_adapter_map_eco,max_delays_ns,0.943
d2d_adapter_map_eco,period_ns,0.943
d2d_adapter_map_eco,power_mw,283.43
d2d_adapter_map_eco,setup_slack_ns,0.044021
d2d_adapter_map_eco,synth_cells,14736
d2d_adapter_map_eco,timed_endpoints,49868
d2d_adapter_map_eco,wire_length_um,1.20075e+06
d2d_adapter_rev13,bench_block_rx_gbps,2171.79
d2d_adapter_rev13,bench_block_tx_gbps,2171.79
d2d_adapter_rev13,bench_cycles,10710
d2d_adapter_rev13,bench_module_rx_gbps,271.47
d2d_adapter_rev13,bench_module_tx_gbps,271.47
d2d_adapter_rev13,bench_rx_latency_cycles,7
d2d_adapter_rev13,bench_rx_latency_spread_cycles,0
d2d_adapter_rev13,bench_tx_latency_cycles,4
d2d_adapter_rev13,bench_tx_latency_spread_cycles,0
d2d_adapter_rev13,cell_area_um2,6438.82
d2d_adapter_rev13,core_area_um2,137385
d2d_adapter_rev13,die_area_um2,137385
d2d_adapter_rev13,excepted_endpoints,360
d2d_adapter_rev13,exceptions,8
d2d_adapter_rev13,hold_slack_ns,0.012613
d2d_adapter_rev13,max_delays_ns,0.943
d2d_adapter_rev13,period_ns,0.943
d2d_adapter_rev13,power_mw,270.854
d2d_adapter_rev13,setup_slack_ns,0.020413
d2d_adapter_rev13,synth_cells,14739
d2d_adapter_rev13,timed_endpoints,49868
d2d_adapter_rev13,wire_length_um,1.18083e+06
lane_module,bench_block_rx_gbps,2171.79
lane_module,bench_block_tx_gbps,2171.79
lane_module,bench_cycles,10710
lane_module,bench_module_rx_gbps,271.47
lane_module,bench_module_tx_gbps,271.47
lane_module,bench_rx_latency_cycles,7
lane_module,bench_rx_latency_spread_cycles,0
lane_module,bench_tx_latency_cycles,4
lane_module,bench_tx_latency_spread_cycles,0
lane_module,cell_area_um2,3106.82
lane_module,core_area_um2,12193.1
lane_module,die_area_um2,12705.4
lane_module,excepted_endpoints,1180
lane_module,exceptions,5
lane_module,hold_slack_ns,0.012438
lane_module,max_delays_ns,10.943
lane_module,period_ns,0.943
lane_module,power_mw,25.0296
lane_module,setup_slack_ns,0.149176
lane_module,synth_cells,16249
lane_module,timed_endpoints,19554
lane_module,wire_length_um,223392
lane_module_eco,bench_block_rx_gbps,2171.79
lane_module_eco,bench_block_tx_gbps,2171.79
lane_module_eco,bench_cycles,10710
lane_module_eco,bench_module_rx_gbps,271.47
lane_module_eco,bench_module_tx_gbps,271.47
lane_module_eco,bench_rx_latency_cycles,7
lane_module_eco,bench_rx_latency_spread_cycles,0
lane_module_eco,bench_tx_latency_cycles,4
lane_module_eco,bench_tx_latency_spread_cycles,0
lane_module_eco,cell_area_um2,3337.93
lane_module_eco,core_area_um2,12193.1
lane_module_eco,die_area_um2,12705.4
lane_module_eco,excepted_endpoints,1180
lane_module_eco,exceptions,5
lane_module_eco,hold_slack_ns,0.010383
lane_module_eco,max_delays_ns,10.943
lane_module_eco,period_ns,0.943
lane_module_eco,power_mw,26.7856
lane_module_eco,setup_slack_ns,0.11149
lane_module_eco,synth_cells,16249
lane_module_eco,timed_endpoints,19554
lane_module_eco,wire_length_um,230853
lane_module_map_eco,bench_block_rx_gbps,2171.79
lane_module_map_eco,bench_block_tx_gbps,2171.79
lane_module_map_eco,bench_cycles,10710
lane_module_map_eco,bench_module_rx_gbps,271.47
lane_module_map_eco,bench_module_tx_gbps,271.47
lane_module_map_eco,bench_rx_latency_cycles,7
lane_module_map_eco,bench_rx_latency_spread_cycles,0
lane_module_map_eco,bench_tx_latency_cycles,4
lane_module_map_eco,bench_tx_latency_spread_cycles,0
lane_module_map_eco,cell_area_um2,3340.31
lane_module_map_eco,core_area_um2,12193.1
lane_module_map_eco,die_area_um2,12705.4
lane_module_map_eco,excepted_endpoints,1180
lane_module_map_eco,exceptions,5
lane_module_map_eco,hold_slack_ns,0.010383
lane_module_map_eco,max_delays_ns,10.943
lane_module_map_eco,period_ns,0.943
lane_module_map_eco,power_mw,26.7914
lane_module_map_eco,setup_slack_ns,0.1113
lane_module_map_eco,synth_cells,15231
lane_module_map_eco,timed_endpoints,19558
lane_module_map_eco,wire_length_um,231334
lane_module_rev13,bench_block_rx_gbps,2171.79
lane_module_rev13,bench_block_tx_gbps,2171.79
lane_module_rev13,bench_cycles,10710
lane_module_rev13,bench_module_rx_gbps,271.47
lane_module_rev13,bench_module_tx_gbps,271.47
lane_module_rev13,bench_rx_latency_cycles,7
lane_module_rev13,bench_rx_latency_spread_cycles,0
lane_module_rev13,bench_tx_latency_cycles,4
lane_module_rev13,bench_tx_latency_spread_cycles,0
lane_module_rev13,cell_area_um2,3146.87
lane_module_rev13,core_area_um2,12193.1
lane_module_rev13,die_area_um2,12705.4
lane_module_rev13,excepted_endpoints,1764
lane_module_rev13,exceptions,6
lane_module_rev13,hold_slack_ns,0.010546
lane_module_rev13,max_delays_ns,16.414
lane_module_rev13,period_ns,0.943
lane_module_rev13,power_mw,26.7363
lane_module_rev13,setup_slack_ns,0.097659
lane_module_rev13,synth_cells,15574
lane_module_rev13,timed_endpoints,19558
lane_module_rev13,wire_length_um,226424
