name,figure,value
cotdr,bench_drift_loop_cycles,19
cotdr,bench_pair_rate_msps,100.002
cotdr,bench_pairs_lost,0
cotdr,cell_area_um2,577560
cotdr,core_area_um2,7.52967e+06
cotdr,die_area_um2,7.52967e+06
cotdr,excepted_endpoints,2600
cotdr,exceptions,35
cotdr,hold_slack_ns,0.057148
cotdr,max_delays_ns,37.352
cotdr,period_ns,7.352
cotdr,power_mw,121.041
cotdr,setup_slack_ns,-0.064785
cotdr,synth_cells,24814
cotdr,timed_endpoints,18165
cotdr,wire_length_um,2.17599e+06
tone_channel,cell_area_um2,520263
tone_channel,core_area_um2,1.5075e+06
tone_channel,die_area_um2,1.52867e+06
tone_channel,excepted_endpoints,0
tone_channel,exceptions,4
tone_channel,hold_slack_ns,0.015635
tone_channel,period_ns,7.352
tone_channel,power_mw,27.2227
tone_channel,setup_slack_ns,0.078862
tone_channel,synth_cells,23639
tone_channel,timed_endpoints,16588
tone_channel,wire_length_um,1.3589e+06
