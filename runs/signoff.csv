name,figure,value
feu_channel,bench_pair_cycles,24131
feu_channel,bench_pass_cycles,548
feu_channel,cell_area_um2,5573.02
feu_channel,core_area_um2,15418.9
feu_channel,die_area_um2,15991.8
feu_channel,excepted_endpoints,0
feu_channel,exceptions,1
feu_channel,hold_slack_ns,0.004516
feu_channel,period_ns,1
feu_channel,power_mw,28.5651
feu_channel,setup_slack_ns,0.014999
feu_channel,synth_cells,45251
feu_channel,timed_endpoints,15785
feu_channel,wire_length_um,225245
kolding_feu,bench_pair_cycles,24131
kolding_feu,bench_pass_cycles,548
kolding_feu,cell_area_um2,7211.28
kolding_feu,core_area_um2,184498
kolding_feu,die_area_um2,185537
kolding_feu,excepted_endpoints,6788
kolding_feu,exceptions,13
kolding_feu,hold_slack_ns,0.002046
kolding_feu,max_delays_ns,1
kolding_feu,period_ns,1
kolding_feu,power_mw,238.024
kolding_feu,setup_slack_ns,0.029653
kolding_feu,synth_cells,22963
kolding_feu,timed_endpoints,50851
kolding_feu,wire_length_um,928518
