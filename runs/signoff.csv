name,figure,value
akikiki,bench_msym_per_s,20
akikiki,cell_area_um2,940823
akikiki,core_area_um2,2.96621e+06
akikiki,die_area_um2,5.97802e+06
akikiki,excepted_endpoints,1078
akikiki,exceptions,30
akikiki,hold_slack_ns,0.090977
akikiki,max_delays_ns,16.51
akikiki,multicycles,6
akikiki,period_ns,8.51
akikiki,power_mw,70.4596
akikiki,setup_slack_ns,0.945757
akikiki,synth_cells,53462
akikiki,timed_endpoints,70064
akikiki,wire_length_um,2.33799e+06
trellis,bench_cycles,23511
trellis,bench_msym_per_s,20.0007
trellis,cell_area_um2,90175.7
trellis,core_area_um2,176022
trellis,die_area_um2,193600
trellis,excepted_endpoints,0
trellis,exceptions,2
trellis,hold_slack_ns,0.149246
trellis,period_ns,8.51
trellis,power_mw,5.5133
trellis,setup_slack_ns,0.432205
trellis,synth_cells,4652
trellis,timed_endpoints,6864
trellis,wire_length_um,161311
