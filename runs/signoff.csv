name,figure,value
dpc,bench_cycles,12461
dpc,bench_latency_mxint2,6
dpc,bench_latency_mxint4,7
dpc,bench_latency_mxint8,9
dpc,bench_macs_per_cycle_mxint2,768
dpc,bench_macs_per_cycle_mxint4,384
dpc,bench_macs_per_cycle_mxint8,192
dpc,bench_short_row_cycles_mxint2,24
dpc,bench_short_row_cycles_mxint4,24
dpc,bench_short_row_cycles_mxint8,24
dpc,bench_workload_from_ns,4661
dpc,bench_workload_to_ns,13805
dpc,cell_area_um2,2414.33
dpc,core_area_um2,8202.18
dpc,die_area_um2,92395.2
dpc,excepted_endpoints,806
dpc,exceptions,24
dpc,hold_slack_ns,0.010866
dpc,max_delays_ns,11.111
dpc,period_ns,1.111
dpc,power_mw,361.383
dpc,setup_slack_ns,0.168157
dpc,synth_cells,9738
dpc,timed_endpoints,15554
dpc,wire_length_um,281212
dpc_b0,bench_cycles,12461
dpc_b0,bench_latency_mxint2,6
dpc_b0,bench_latency_mxint4,7
dpc_b0,bench_latency_mxint8,9
dpc_b0,bench_macs_per_cycle_mxint2,768
dpc_b0,bench_macs_per_cycle_mxint4,384
dpc_b0,bench_macs_per_cycle_mxint8,192
dpc_b0,bench_short_row_cycles_mxint2,24
dpc_b0,bench_short_row_cycles_mxint4,24
dpc_b0,bench_short_row_cycles_mxint8,24
dpc_b0,bench_workload_from_ns,4661
dpc_b0,bench_workload_to_ns,13805
dpc_b0,cell_area_um2,2415.44
dpc_b0,core_area_um2,8202.18
dpc_b0,die_area_um2,92395.2
dpc_b0,excepted_endpoints,806
dpc_b0,exceptions,24
dpc_b0,hold_slack_ns,0.011017
dpc_b0,max_delays_ns,11.111
dpc_b0,period_ns,1.111
dpc_b0,power_mw,361.563
dpc_b0,setup_slack_ns,0.168157
dpc_b0,synth_cells,9738
dpc_b0,timed_endpoints,15554
dpc_b0,wire_length_um,281229
dpc_b1,bench_cycles,12461
dpc_b1,bench_latency_mxint2,6
dpc_b1,bench_latency_mxint4,7
dpc_b1,bench_latency_mxint8,9
dpc_b1,bench_macs_per_cycle_mxint2,768
dpc_b1,bench_macs_per_cycle_mxint4,384
dpc_b1,bench_macs_per_cycle_mxint8,192
dpc_b1,bench_short_row_cycles_mxint2,24
dpc_b1,bench_short_row_cycles_mxint4,24
dpc_b1,bench_short_row_cycles_mxint8,24
dpc_b1,bench_workload_from_ns,4661
dpc_b1,bench_workload_to_ns,13805
dpc_b1,cell_area_um2,2422.16
dpc_b1,core_area_um2,8202.18
dpc_b1,die_area_um2,92395.2
dpc_b1,excepted_endpoints,818
dpc_b1,exceptions,24
dpc_b1,hold_slack_ns,0.011044
dpc_b1,max_delays_ns,11.111
dpc_b1,period_ns,1.111
dpc_b1,power_mw,361.571
dpc_b1,setup_slack_ns,0.042221
dpc_b1,synth_cells,9766
dpc_b1,timed_endpoints,15566
dpc_b1,wire_length_um,283077
dpc_b2,bench_cycles,12461
dpc_b2,bench_latency_mxint2,6
dpc_b2,bench_latency_mxint4,7
dpc_b2,bench_latency_mxint8,9
dpc_b2,bench_macs_per_cycle_mxint2,768
dpc_b2,bench_macs_per_cycle_mxint4,384
dpc_b2,bench_macs_per_cycle_mxint8,192
dpc_b2,bench_short_row_cycles_mxint2,24
dpc_b2,bench_short_row_cycles_mxint4,24
dpc_b2,bench_short_row_cycles_mxint8,24
dpc_b2,bench_workload_from_ns,4661
dpc_b2,bench_workload_to_ns,13805
dpc_b2,cell_area_um2,2457.78
dpc_b2,core_area_um2,8202.18
dpc_b2,die_area_um2,92395.2
dpc_b2,excepted_endpoints,818
dpc_b2,exceptions,24
dpc_b2,hold_slack_ns,0.009169
dpc_b2,max_delays_ns,11.111
dpc_b2,period_ns,1.111
dpc_b2,power_mw,362.002
dpc_b2,setup_slack_ns,0.04038
dpc_b2,synth_cells,9766
dpc_b2,timed_endpoints,15620
dpc_b2,wire_length_um,284309
dpc_b3,bench_cycles,12461
dpc_b3,bench_latency_mxint2,6
dpc_b3,bench_latency_mxint4,7
dpc_b3,bench_latency_mxint8,9
dpc_b3,bench_macs_per_cycle_mxint2,768
dpc_b3,bench_macs_per_cycle_mxint4,384
dpc_b3,bench_macs_per_cycle_mxint8,192
dpc_b3,bench_short_row_cycles_mxint2,24
dpc_b3,bench_short_row_cycles_mxint4,24
dpc_b3,bench_short_row_cycles_mxint8,24
dpc_b3,bench_workload_from_ns,4661
dpc_b3,bench_workload_to_ns,13805
dpc_b3,cell_area_um2,2457.78
dpc_b3,core_area_um2,8202.18
dpc_b3,die_area_um2,92395.2
dpc_b3,excepted_endpoints,830
dpc_b3,exceptions,24
dpc_b3,hold_slack_ns,0.008627
dpc_b3,max_delays_ns,11.111
dpc_b3,period_ns,1.111
dpc_b3,power_mw,362.003
dpc_b3,setup_slack_ns,0.036898
dpc_b3,synth_cells,9761
dpc_b3,timed_endpoints,15626
dpc_b3,wire_length_um,284563
dpc_c0,bench_cycles,12471
dpc_c0,bench_latency_mxint2,6
dpc_c0,bench_latency_mxint4,7
dpc_c0,bench_latency_mxint8,9
dpc_c0,bench_macs_per_cycle_mxint2,768
dpc_c0,bench_macs_per_cycle_mxint4,384
dpc_c0,bench_macs_per_cycle_mxint8,192
dpc_c0,bench_short_row_cycles_mxint2,24
dpc_c0,bench_short_row_cycles_mxint4,24
dpc_c0,bench_short_row_cycles_mxint8,24
dpc_c0,bench_workload_from_ns,4206
dpc_c0,bench_workload_to_ns,12436
dpc_c0,cell_area_um2,2628.39
dpc_c0,core_area_um2,8202.18
dpc_c0,die_area_um2,92395.2
dpc_c0,excepted_endpoints,806
dpc_c0,exceptions,24
dpc_c0,hold_slack_ns,0.012027
dpc_c0,max_delays_ns,11
dpc_c0,period_ns,1
dpc_c0,power_mw,402.779
dpc_c0,setup_slack_ns,0.066681
dpc_c0,synth_cells,9733
dpc_c0,timed_endpoints,15554
dpc_c0,wire_length_um,281168
dpc_tile,bench_cycles,12461
dpc_tile,bench_latency_mxint2,6
dpc_tile,bench_latency_mxint4,7
dpc_tile,bench_latency_mxint8,9
dpc_tile,bench_macs_per_cycle_mxint2,768
dpc_tile,bench_macs_per_cycle_mxint4,384
dpc_tile,bench_macs_per_cycle_mxint8,192
dpc_tile,bench_short_row_cycles_mxint2,24
dpc_tile,bench_short_row_cycles_mxint4,24
dpc_tile,bench_short_row_cycles_mxint8,24
dpc_tile,bench_workload_from_ns,4661
dpc_tile,bench_workload_to_ns,13805
dpc_tile,cell_area_um2,3538.16
dpc_tile,core_area_um2,9676.29
dpc_tile,die_area_um2,10107.6
dpc_tile,excepted_endpoints,0
dpc_tile,exceptions,1
dpc_tile,hold_slack_ns,0.007507
dpc_tile,period_ns,1.111
dpc_tile,power_mw,44.3931
dpc_tile,setup_slack_ns,0.171826
dpc_tile,synth_cells,26647
dpc_tile,timed_endpoints,13819
dpc_tile,wire_length_um,115514
dpc_tile_b0,bench_cycles,12461
dpc_tile_b0,bench_latency_mxint2,6
dpc_tile_b0,bench_latency_mxint4,7
dpc_tile_b0,bench_latency_mxint8,9
dpc_tile_b0,bench_macs_per_cycle_mxint2,768
dpc_tile_b0,bench_macs_per_cycle_mxint4,384
dpc_tile_b0,bench_macs_per_cycle_mxint8,192
dpc_tile_b0,bench_short_row_cycles_mxint2,24
dpc_tile_b0,bench_short_row_cycles_mxint4,24
dpc_tile_b0,bench_short_row_cycles_mxint8,24
dpc_tile_b0,bench_workload_from_ns,4661
dpc_tile_b0,bench_workload_to_ns,13805
dpc_tile_b0,cell_area_um2,3550.93
dpc_tile_b0,core_area_um2,9676.29
dpc_tile_b0,die_area_um2,10107.6
dpc_tile_b0,excepted_endpoints,0
dpc_tile_b0,exceptions,1
dpc_tile_b0,hold_slack_ns,0.009953
dpc_tile_b0,period_ns,1.111
dpc_tile_b0,power_mw,44.4154
dpc_tile_b0,setup_slack_ns,0.171826
dpc_tile_b0,synth_cells,26647
dpc_tile_b0,timed_endpoints,13819
dpc_tile_b0,wire_length_um,115775
dpc_tile_b2,bench_cycles,12461
dpc_tile_b2,bench_latency_mxint2,6
dpc_tile_b2,bench_latency_mxint4,7
dpc_tile_b2,bench_latency_mxint8,9
dpc_tile_b2,bench_macs_per_cycle_mxint2,768
dpc_tile_b2,bench_macs_per_cycle_mxint4,384
dpc_tile_b2,bench_macs_per_cycle_mxint8,192
dpc_tile_b2,bench_short_row_cycles_mxint2,24
dpc_tile_b2,bench_short_row_cycles_mxint4,24
dpc_tile_b2,bench_short_row_cycles_mxint8,24
dpc_tile_b2,bench_workload_from_ns,4661
dpc_tile_b2,bench_workload_to_ns,13805
dpc_tile_b2,cell_area_um2,3587.18
dpc_tile_b2,core_area_um2,9676.29
dpc_tile_b2,die_area_um2,10107.6
dpc_tile_b2,excepted_endpoints,0
dpc_tile_b2,exceptions,1
dpc_tile_b2,hold_slack_ns,0.009294
dpc_tile_b2,period_ns,1.111
dpc_tile_b2,power_mw,44.4607
dpc_tile_b2,setup_slack_ns,0.171218
dpc_tile_b2,synth_cells,26647
dpc_tile_b2,timed_endpoints,13915
dpc_tile_b2,wire_length_um,116623
dpc_tile_c0,bench_cycles,12471
dpc_tile_c0,bench_latency_mxint2,6
dpc_tile_c0,bench_latency_mxint4,7
dpc_tile_c0,bench_latency_mxint8,9
dpc_tile_c0,bench_macs_per_cycle_mxint2,768
dpc_tile_c0,bench_macs_per_cycle_mxint4,384
dpc_tile_c0,bench_macs_per_cycle_mxint8,192
dpc_tile_c0,bench_short_row_cycles_mxint2,24
dpc_tile_c0,bench_short_row_cycles_mxint4,24
dpc_tile_c0,bench_short_row_cycles_mxint8,24
dpc_tile_c0,bench_workload_from_ns,4206
dpc_tile_c0,bench_workload_to_ns,12436
dpc_tile_c0,cell_area_um2,3624.27
dpc_tile_c0,core_area_um2,9676.29
dpc_tile_c0,die_area_um2,10107.6
dpc_tile_c0,excepted_endpoints,0
dpc_tile_c0,exceptions,1
dpc_tile_c0,hold_slack_ns,0.006123
dpc_tile_c0,period_ns,1
dpc_tile_c0,power_mw,49.4694
dpc_tile_c0,setup_slack_ns,0.050441
dpc_tile_c0,synth_cells,26737
dpc_tile_c0,timed_endpoints,13819
dpc_tile_c0,wire_length_um,115460
