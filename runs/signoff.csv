name,figure,value
akikiki,bench_msym_per_s,20
akikiki,cell_area_um2,934750
akikiki,core_area_um2,2.96621e+06
akikiki,die_area_um2,5.97802e+06
akikiki,excepted_endpoints,1010
akikiki,exceptions,30
akikiki,hold_slack_ns,0.093776
akikiki,max_delays_ns,16.51
akikiki,multicycles,6
akikiki,period_ns,8.51
akikiki,power_mw,69.8862
akikiki,setup_slack_ns,0.860103
akikiki,synth_cells,53462
akikiki,timed_endpoints,69896
akikiki,wire_length_um,2.33835e+06
trellis,bench_cycles,23511
trellis,bench_msym_per_s,20.0007
trellis,cell_area_um2,89468.1
trellis,core_area_um2,176022
trellis,die_area_um2,193600
trellis,excepted_endpoints,0
trellis,exceptions,2
trellis,hold_slack_ns,0.142416
trellis,period_ns,8.51
trellis,power_mw,5.48278
trellis,setup_slack_ns,0.511959
trellis,synth_cells,4652
trellis,timed_endpoints,6852
trellis,wire_length_um,162441
