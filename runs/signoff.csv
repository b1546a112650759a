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
fec16,bench_lanes,16
fec16,bench_map_cycles,3264
fec16,bench_shot_rate_pct,100
fec16,cell_area_um2,11275.6
fec16,core_area_um2,43861.3
fec16,die_area_um2,44789.8
fec16,excepted_endpoints,0
fec16,exceptions,2
fec16,hold_slack_ns,0.003982
fec16,period_ns,0.941
fec16,power_mw,67.3881
fec16,setup_slack_ns,0.033759
fec16,synth_cells,55011
fec16,timed_endpoints,72272
fec16,wire_length_um,468954
fec16_1g2,bench_lanes,16
fec16_1g2,bench_map_cycles,3264
fec16_1g2,bench_shot_rate_pct,100
fec16_1g2,cell_area_um2,11314.1
fec16_1g2,core_area_um2,43861.3
fec16_1g2,die_area_um2,44789.8
fec16_1g2,excepted_endpoints,0
fec16_1g2,exceptions,2
fec16_1g2,hold_slack_ns,0.002409
fec16_1g2,period_ns,0.833
fec16_1g2,power_mw,74.4051
fec16_1g2,setup_slack_ns,0.020018
fec16_1g2,synth_cells,55012
fec16_1g2,timed_endpoints,72272
fec16_1g2,wire_length_um,477193
fec16_compact,bench_lanes,16
fec16_compact,bench_map_cycles,3264
fec16_compact,bench_shot_rate_pct,100
fec16_compact,cell_area_um2,11231.5
fec16_compact,core_area_um2,33789.5
fec16_compact,die_area_um2,38064.7
fec16_compact,excepted_endpoints,0
fec16_compact,exceptions,2
fec16_compact,hold_slack_ns,0.003805
fec16_compact,period_ns,0.941
fec16_compact,power_mw,67.5771
fec16_compact,setup_slack_ns,0.030988
fec16_compact,synth_cells,55011
fec16_compact,timed_endpoints,72272
fec16_compact,wire_length_um,461778
fec16_eco2,bench_lanes,16
fec16_eco2,bench_map_cycles,3264
fec16_eco2,bench_shot_rate_pct,100
fec16_eco2,cell_area_um2,11275.6
fec16_eco2,core_area_um2,43861.3
fec16_eco2,die_area_um2,44789.8
fec16_eco2,excepted_endpoints,0
fec16_eco2,exceptions,2
fec16_eco2,hold_slack_ns,0.003982
fec16_eco2,period_ns,0.941
fec16_eco2,power_mw,67.3881
fec16_eco2,setup_slack_ns,0.033759
fec16_eco2,synth_cells,55011
fec16_eco2,timed_endpoints,72272
fec16_eco2,wire_length_um,468971
fec_eco1,bench_lanes,12
fec_eco1,bench_map_cycles,4369
fec_eco1,bench_shot_rate_pct,100
fec_eco1,cell_area_um2,10473.3
fec_eco1,core_area_um2,42214.9
fec_eco1,die_area_um2,43125.9
fec_eco1,excepted_endpoints,0
fec_eco1,exceptions,2
fec_eco1,hold_slack_ns,0.003694
fec_eco1,map_cycles_at_16_lanes,3276.75
fec_eco1,period_ns,0.941
fec_eco1,power_mw,65.3397
fec_eco1,setup_slack_ns,0.029376
fec_eco1,synth_cells,50460
fec_eco1,timed_endpoints,68354
fec_eco1,wire_length_um,459867
