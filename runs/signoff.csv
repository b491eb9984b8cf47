name,figure,value
hailsham_ibc,bench_hit_blocks_per_kcycle,1000
hailsham_ibc,bench_hit_latency_cycles,7
hailsham_ibc,bench_mixed_blocks_per_kcycle,372.1
hailsham_ibc,bench_tx_load_pct,78.3
hailsham_ibc,cell_area_um2,16270.1
hailsham_ibc,core_area_um2,76968.4
hailsham_ibc,die_area_um2,79394.5
hailsham_ibc,die_aspect_ratio,1.20168
hailsham_ibc,excepted_endpoints,712
hailsham_ibc,exceptions,14
hailsham_ibc,hold_slack_ns,0.012792
hailsham_ibc,max_delays_ns,0.8888
hailsham_ibc,period_ns,0.8888
hailsham_ibc,power_mw,126.875
hailsham_ibc,setup_slack_ns,0.015787
hailsham_ibc,synth_cells,84270
hailsham_ibc,timed_endpoints,86990
hailsham_ibc,wire_length_um,1.52959e+06
