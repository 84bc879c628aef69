name,figure,value
trellis,bench_msym_per_s,20
trellis,cell_area_um2,89468.1
trellis,core_area_um2,176022
trellis,die_area_um2,193600
trellis,excepted_endpoints,0
trellis,exceptions,2
trellis,hold_slack_ns,0.142416
trellis,period_ns,8.51
trellis,power_mw,5.47636
trellis,setup_slack_ns,0.511959
trellis,synth_cells,4652
trellis,timed_endpoints,6852
trellis,wire_length_um,162441
