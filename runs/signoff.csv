name,figure,value
cotdr,bench_drift_loop_cycles,21
cotdr,bench_pair_rate_msps,99.998
cotdr,bench_pairs_lost,0
cotdr,bench_plan_prep_ack_ns,120
cotdr,cell_area_um2,639612
cotdr,core_area_um2,7.52967e+06
cotdr,die_area_um2,7.52967e+06
cotdr,excepted_endpoints,2610
cotdr,exceptions,35
cotdr,hold_slack_ns,0.040736
cotdr,max_delays_ns,37.352
cotdr,period_ns,7.352
cotdr,power_mw,127.341
cotdr,setup_slack_ns,-0.951004
cotdr,synth_cells,31198
cotdr,timed_endpoints,19818
cotdr,wire_length_um,2.81369e+06
tone_channel,cell_area_um2,523752
tone_channel,core_area_um2,1.5075e+06
tone_channel,die_area_um2,1.52867e+06
tone_channel,excepted_endpoints,0
tone_channel,exceptions,4
tone_channel,hold_slack_ns,0.02448
tone_channel,period_ns,7.352
tone_channel,power_mw,27.5043
tone_channel,setup_slack_ns,0.041286
tone_channel,synth_cells,23737
tone_channel,timed_endpoints,16604
tone_channel,wire_length_um,1.42567e+06
