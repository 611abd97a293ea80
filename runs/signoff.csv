name,figure,value
feu_channel,bench_pair_cycles,24131
feu_channel,bench_pass_cycles,548
feu_channel,cell_area_um2,5540.41
feu_channel,core_area_um2,16031.9
feu_channel,die_area_um2,16617
feu_channel,excepted_endpoints,0
feu_channel,exceptions,1
feu_channel,hold_slack_ns,0.006275
feu_channel,period_ns,1
feu_channel,power_mw,28.4497
feu_channel,setup_slack_ns,0.016576
feu_channel,synth_cells,45251
feu_channel,timed_endpoints,15785
feu_channel,wire_length_um,215480
