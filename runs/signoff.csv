name,figure,value
csc_slice,bench_cycles,9382
csc_slice,bench_ghits_per_s,7.2007
csc_slice,bench_hits_per_cycle,1
csc_slice,bench_sustained_from_ns,3045.3
csc_slice,bench_sustained_to_ns,6590.5
csc_slice,cell_area_um2,4370.08
csc_slice,core_area_um2,12800.5
csc_slice,die_area_um2,13283
csc_slice,excepted_endpoints,0
csc_slice,exceptions,2
csc_slice,hold_slack_ns,0.006182
csc_slice,period_ns,1.111
csc_slice,power_mw,34.7144
csc_slice,setup_slack_ns,0.08124
csc_slice,synth_cells,21166
csc_slice,timed_endpoints,28690
csc_slice,wire_length_um,155787
