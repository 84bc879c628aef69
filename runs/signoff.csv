name,figure,value
akikiki,bench_msym_per_s,20
akikiki,cell_area_um2,927763
akikiki,core_area_um2,2.96621e+06
akikiki,die_area_um2,5.97802e+06
akikiki,excepted_endpoints,1108
akikiki,exceptions,30
akikiki,hold_slack_ns,0.105149
akikiki,max_delays_ns,16.51
akikiki,multicycles,6
akikiki,period_ns,8.51
akikiki,power_mw,44.6386
akikiki,setup_slack_ns,0.787885
akikiki,synth_cells,46752
akikiki,timed_endpoints,74705
akikiki,wire_length_um,2.24167e+06
trellis,bench_cycles,23511
trellis,bench_msym_per_s,20.0007
trellis,cell_area_um2,84826.8
trellis,core_area_um2,176022
trellis,die_area_um2,193600
trellis,excepted_endpoints,0
trellis,exceptions,2
trellis,hold_slack_ns,0.133623
trellis,period_ns,8.51
trellis,power_mw,3.15986
trellis,setup_slack_ns,0.545352
trellis,synth_cells,3562
trellis,timed_endpoints,7164
trellis,wire_length_um,141952
