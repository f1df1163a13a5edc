name,figure,value
uplink_dfe,bench_latency_cycles,18
uplink_dfe,bench_sample_interval_cycles,4.0689
uplink_dfe,bench_stream_prb_interval_cycles,38.65
uplink_dfe,cell_area_um2,15254.3
uplink_dfe,core_area_um2,40421
uplink_dfe,die_area_um2,42183.9
uplink_dfe,die_aspect,1.19454
uplink_dfe,excepted_endpoints,312
uplink_dfe,exceptions,6
uplink_dfe,hold_slack_ns,0.010206
uplink_dfe,latency_spread_cycles,0
uplink_dfe,max_delays_ns,1
uplink_dfe,period_ns,1
uplink_dfe,power_mw,48.794
uplink_dfe,setup_slack_ns,0.003562
uplink_dfe,synth_cells,89692
uplink_dfe,timed_endpoints,75786
uplink_dfe,wire_length_um,531310
