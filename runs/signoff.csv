name,figure,value
hailsham_ibc,bench_hit_blocks_per_kcycle,1000
hailsham_ibc,bench_hit_latency_cycles,7
hailsham_ibc,bench_mixed_blocks_per_kcycle,372.1
hailsham_ibc,bench_tx_load_pct,78.3
hailsham_ibc,cell_area_um2,15809.5
hailsham_ibc,core_area_um2,76968.4
hailsham_ibc,die_area_um2,79394.5
hailsham_ibc,die_aspect_ratio,1.20168
hailsham_ibc,excepted_endpoints,712
hailsham_ibc,exceptions,14
hailsham_ibc,hold_slack_ns,0.010223
hailsham_ibc,max_delays_ns,0.8888
hailsham_ibc,period_ns,0.8888
hailsham_ibc,power_mw,146.938
hailsham_ibc,setup_slack_ns,0.017846
hailsham_ibc,synth_cells,83235
hailsham_ibc,timed_endpoints,86990
hailsham_ibc,wire_length_um,1.4702e+06
hailsham_ibc_eco1,bench_hit_blocks_per_kcycle,1000
hailsham_ibc_eco1,bench_hit_latency_cycles,7
hailsham_ibc_eco1,bench_mixed_blocks_per_kcycle,372.1
hailsham_ibc_eco1,bench_tx_load_pct,78.3
hailsham_ibc_eco1,cell_area_um2,15891.9
hailsham_ibc_eco1,core_area_um2,76968.4
hailsham_ibc_eco1,die_area_um2,79394.5
hailsham_ibc_eco1,die_aspect_ratio,1.20168
hailsham_ibc_eco1,excepted_endpoints,712
hailsham_ibc_eco1,exceptions,14
hailsham_ibc_eco1,hold_slack_ns,0.010224
hailsham_ibc_eco1,max_delays_ns,0.8888
hailsham_ibc_eco1,period_ns,0.8888
hailsham_ibc_eco1,power_mw,147.147
hailsham_ibc_eco1,setup_slack_ns,0.017849
hailsham_ibc_eco1,synth_cells,82875
hailsham_ibc_eco1,timed_endpoints,87406
hailsham_ibc_eco1,wire_length_um,1.47853e+06
