name,figure,value
tone_channel,cell_area_um2,520247
tone_channel,core_area_um2,1.5075e+06
tone_channel,die_area_um2,1.52867e+06
tone_channel,excepted_endpoints,0
tone_channel,exceptions,4
tone_channel,hold_slack_ns,0.035454
tone_channel,period_ns,7.352
tone_channel,power_mw,26.673
tone_channel,setup_slack_ns,0.063197
tone_channel,synth_cells,23639
tone_channel,timed_endpoints,16588
tone_channel,wire_length_um,1.35891e+06
