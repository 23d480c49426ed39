name,figure,value
lundy_btr,bench_acs_units,16
lundy_btr,bench_blind_cycles,4621
lundy_btr,bench_read_latency,6
lundy_btr,blind_cycles_at_64_acs,1155.25
lundy_btr,cell_area_um2,14798.8
lundy_btr,core_area_um2,92182
lundy_btr,die_area_um2,94898.8
lundy_btr,excepted_endpoints,6198
lundy_btr,exceptions,22
lundy_btr,hold_slack_ns,0.004291
lundy_btr,max_delays_ns,13.5173
lundy_btr,period_ns,52.083
lundy_btr,power_mw,70.1636
lundy_btr,setup_slack_ns,0.001867
lundy_btr,synth_cells,113067
lundy_btr,timed_endpoints,63808
lundy_btr,wire_length_um,929014
