name,figure,value
mac_tile,bench_macs_per_tile,16
mac_tile,bench_tile_cycles,16384
mac_tile,cell_area_um2,5558.67
mac_tile,core_area_um2,7938.81
mac_tile,die_area_um2,8328.39
mac_tile,excepted_endpoints,0
mac_tile,exceptions,2
mac_tile,hold_slack_ns,0.003308
mac_tile,period_ns,0.943
mac_tile,power_mw,11.7691
mac_tile,setup_slack_ns,0.012372
mac_tile,synth_cells,34403
mac_tile,timed_endpoints,30083
mac_tile,wire_length_um,197351
mysid,bench_macs_per_tile,16
mysid,bench_tile_cycles,16384
mysid,cell_area_um2,8680.74
mysid,core_area_um2,165548
mysid,die_area_um2,169963
mysid,excepted_endpoints,2100
mysid,exceptions,10
mysid,hold_slack_ns,0.005494
mysid,max_delays_ns,10.943
mysid,period_ns,0.943
mysid,power_mw,133.122
mysid,setup_slack_ns,0.004923
mysid,synth_cells,44420
mysid,tile_cycles_at_16_macs,16384
mysid,timed_endpoints,45909
mysid,wire_length_um,950455
