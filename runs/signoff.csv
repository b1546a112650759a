name,figure,value
fec,bench_lanes,12
fec,bench_map_cycles,4369
fec,bench_shot_rate_pct,100
fec,cell_area_um2,10461.1
fec,core_area_um2,42214.9
fec,die_area_um2,43125.9
fec,excepted_endpoints,0
fec,exceptions,2
fec,hold_slack_ns,0.003694
fec,map_cycles_at_16_lanes,3276.75
fec,period_ns,0.941
fec,power_mw,65.3238
fec,setup_slack_ns,0.029343
fec,synth_cells,50449
fec,timed_endpoints,68306
fec,wire_length_um,458625
