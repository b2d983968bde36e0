name,figure,value
feale_dre,bench_egress_latency_cycles,8
feale_dre,bench_rebuild_beat_cycles,2
feale_dre,bench_sector_cycles,256
feale_dre,cell_area_um2,15795
feale_dre,core_area_um2,60466.2
feale_dre,die_area_um2,62668.3
feale_dre,excepted_endpoints,10028
feale_dre,exceptions,18
feale_dre,hold_slack_ns,0.011018
feale_dre,max_delays_ns,15.6451
feale_dre,period_ns,0.6451
feale_dre,power_mw,173.172
feale_dre,setup_slack_ns,0.017813
feale_dre,synth_cells,82233
feale_dre,timed_endpoints,94322
feale_dre,wire_length_um,947881
feale_dre-1.2,bench_egress_latency_cycles,8
feale_dre-1.2,bench_rebuild_beat_cycles,2
feale_dre-1.2,bench_sector_cycles,256
feale_dre-1.2,cell_area_um2,15671.8
feale_dre-1.2,core_area_um2,60466.2
feale_dre-1.2,die_area_um2,62668.3
feale_dre-1.2,excepted_endpoints,10024
feale_dre-1.2,exceptions,18
feale_dre-1.2,hold_slack_ns,0.007963
feale_dre-1.2,max_delays_ns,15.6896
feale_dre-1.2,period_ns,0.6896
feale_dre-1.2,power_mw,163.263
feale_dre-1.2,setup_slack_ns,0.01813
feale_dre-1.2,synth_cells,82438
feale_dre-1.2,timed_endpoints,94314
feale_dre-1.2,wire_length_um,920529
