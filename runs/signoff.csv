name,figure,value
csc_die,bench_cycles,9382
csc_die,bench_ghits_per_s,7.2007
csc_die,bench_hits_per_cycle,1
csc_die,bench_sustained_from_ns,3045.3
csc_die,bench_sustained_to_ns,6590.5
csc_die,cell_area_um2,1830.65
csc_die,core_area_um2,124096
csc_die,die_area_um2,126087
csc_die,excepted_endpoints,6176
csc_die,exceptions,10
csc_die,hold_slack_ns,0.006229
csc_die,max_delays_ns,11.111
csc_die,period_ns,1.111
csc_die,power_mw,284.423
csc_die,setup_slack_ns,0.217951
csc_die,synth_cells,5819
csc_die,timed_endpoints,16382
csc_die,wire_length_um,113286
csc_slice,bench_cycles,9382
csc_slice,bench_ghits_per_s,7.2007
csc_slice,bench_hits_per_cycle,1
csc_slice,bench_sustained_from_ns,3045.3
csc_slice,bench_sustained_to_ns,6590.5
csc_slice,cell_area_um2,4537.81
csc_slice,core_area_um2,13084.2
csc_slice,die_area_um2,13574.1
csc_slice,excepted_endpoints,0
csc_slice,exceptions,2
csc_slice,hold_slack_ns,0.005987
csc_slice,period_ns,1.111
csc_slice,power_mw,34.9208
csc_slice,setup_slack_ns,0.04942
csc_slice,synth_cells,22005
csc_slice,timed_endpoints,36612
csc_slice,wire_length_um,161368
