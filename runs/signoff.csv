name,figure,value
lane_pair,bench_cycles,19133
lane_pair,bench_rx_beats_per_kcycle,992
lane_pair,bench_tx_beats_per_kcycle,992
lane_pair,bench_tx_latency_cycles,5
lane_pair,cell_area_um2,1736.38
lane_pair,core_area_um2,4352.07
lane_pair,die_area_um2,4660.93
lane_pair,excepted_endpoints,8546
lane_pair,exceptions,25
lane_pair,hold_slack_ns,0.017647
lane_pair,max_delays_ns,11.8
lane_pair,period_ns,1
lane_pair,power_mw,22.193
lane_pair,setup_slack_ns,0.076878
lane_pair,synth_cells,9063
lane_pair,timed_endpoints,9167
lane_pair,wire_length_um,74718.4
lane_pair_revb,bench_cycles,19137
lane_pair_revb,bench_rx_beats_per_kcycle,992
lane_pair_revb,bench_tx_beats_per_kcycle,992
lane_pair_revb,bench_tx_latency_cycles,5
lane_pair_revb,cell_area_um2,1736.38
lane_pair_revb,core_area_um2,4352.07
lane_pair_revb,die_area_um2,4660.93
lane_pair_revb,excepted_endpoints,8546
lane_pair_revb,exceptions,25
lane_pair_revb,hold_slack_ns,0.017642
lane_pair_revb,max_delays_ns,11.8
lane_pair_revb,period_ns,1
lane_pair_revb,power_mw,22.1967
lane_pair_revb,setup_slack_ns,0.076879
lane_pair_revb,synth_cells,9060
lane_pair_revb,timed_endpoints,9167
lane_pair_revb,wire_length_um,74740.5
lane_pair_revd,bench_cycles,19137
lane_pair_revd,bench_rx_beats_per_kcycle,992
lane_pair_revd,bench_tx_beats_per_kcycle,992
lane_pair_revd,bench_tx_latency_cycles,5
lane_pair_revd,cell_area_um2,1775.39
lane_pair_revd,core_area_um2,4352.07
lane_pair_revd,die_area_um2,4660.93
lane_pair_revd,excepted_endpoints,8818
lane_pair_revd,exceptions,25
lane_pair_revd,hold_slack_ns,0.015024
lane_pair_revd,max_delays_ns,11.8
lane_pair_revd,period_ns,1
lane_pair_revd,power_mw,22.3286
lane_pair_revd,setup_slack_ns,0.071557
lane_pair_revd,synth_cells,9402
lane_pair_revd,timed_endpoints,9314
lane_pair_revd,wire_length_um,77064.8
lphy_top,bench_cycles,19133
lphy_top,bench_rx_beats_per_kcycle,992
lphy_top,bench_tx_beats_per_kcycle,992
lphy_top,bench_tx_latency_cycles,5
lphy_top,cell_area_um2,5094.73
lphy_top,core_area_um2,69250.6
lphy_top,die_area_um2,70661.4
lphy_top,excepted_endpoints,19414
lphy_top,exceptions,11
lphy_top,hold_slack_ns,0.005298
lphy_top,max_delays_ns,11
lphy_top,period_ns,1
lphy_top,power_mw,207.452
lphy_top,setup_slack_ns,0.086408
lphy_top,synth_cells,20355
lphy_top,timed_endpoints,49201
lphy_top,wire_length_um,615681
lphy_top_revb,bench_cycles,19137
lphy_top_revb,bench_rx_beats_per_kcycle,992
lphy_top_revb,bench_tx_beats_per_kcycle,992
lphy_top_revb,bench_tx_latency_cycles,5
lphy_top_revb,cell_area_um2,5094.73
lphy_top_revb,core_area_um2,69250.6
lphy_top_revb,die_area_um2,70661.4
lphy_top_revb,excepted_endpoints,19414
lphy_top_revb,exceptions,11
lphy_top_revb,hold_slack_ns,0.005298
lphy_top_revb,max_delays_ns,11
lphy_top_revb,period_ns,1
lphy_top_revb,power_mw,207.483
lphy_top_revb,setup_slack_ns,0.054182
lphy_top_revb,synth_cells,20347
lphy_top_revb,timed_endpoints,49201
lphy_top_revb,wire_length_um,616477
lphy_top_revc,bench_cycles,19137
lphy_top_revc,bench_rx_beats_per_kcycle,992
lphy_top_revc,bench_tx_beats_per_kcycle,992
lphy_top_revc,bench_tx_latency_cycles,5
lphy_top_revc,cell_area_um2,5094.73
lphy_top_revc,core_area_um2,69250.6
lphy_top_revc,die_area_um2,70661.4
lphy_top_revc,excepted_endpoints,19414
lphy_top_revc,exceptions,11
lphy_top_revc,hold_slack_ns,0.005298
lphy_top_revc,max_delays_ns,11
lphy_top_revc,period_ns,1
lphy_top_revc,power_mw,207.484
lphy_top_revc,setup_slack_ns,0.054182
lphy_top_revc,synth_cells,20360
lphy_top_revc,timed_endpoints,49201
lphy_top_revc,wire_length_um,616657
lphy_top_revd,bench_cycles,19137
lphy_top_revd,bench_rx_beats_per_kcycle,992
lphy_top_revd,bench_tx_beats_per_kcycle,992
lphy_top_revd,bench_tx_latency_cycles,5
lphy_top_revd,cell_area_um2,5226.9
lphy_top_revd,core_area_um2,69250.6
lphy_top_revd,die_area_um2,70661.4
lphy_top_revd,excepted_endpoints,19702
lphy_top_revd,exceptions,11
lphy_top_revd,hold_slack_ns,0.005776
lphy_top_revd,max_delays_ns,11
lphy_top_revd,period_ns,1
lphy_top_revd,power_mw,208.937
lphy_top_revd,setup_slack_ns,0.026562
lphy_top_revd,synth_cells,20692
lphy_top_revd,timed_endpoints,49473
lphy_top_revd,wire_length_um,642875
