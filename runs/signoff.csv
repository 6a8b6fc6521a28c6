name,figure,value
csc_die,bench_cycles,9418
csc_die,bench_ghits_per_s,7.2007
csc_die,bench_hits_per_cycle,1
csc_die,bench_sustained_from_ns,3085.2
csc_die,bench_sustained_to_ns,6630.4
csc_die,cell_area_um2,1830.65
csc_die,core_area_um2,124096
csc_die,die_area_um2,126087
csc_die,excepted_endpoints,6110
csc_die,exceptions,10
csc_die,hold_slack_ns,0.006229
csc_die,max_delays_ns,11.111
csc_die,period_ns,1.111
csc_die,power_mw,284.423
csc_die,setup_slack_ns,0.216836
csc_die,synth_cells,5799
csc_die,timed_endpoints,16382
csc_die,wire_length_um,113335
csc_die_b,bench_cycles,10857
csc_die_b,bench_ghits_per_s,7.2007
csc_die_b,bench_hits_per_cycle,1
csc_die_b,bench_sustained_from_ns,3085.2
csc_die_b,bench_sustained_to_ns,6630.4
csc_die_b,cell_area_um2,1771.88
csc_die_b,core_area_um2,130562
csc_die_b,die_area_um2,132593
csc_die_b,excepted_endpoints,6110
csc_die_b,exceptions,10
csc_die_b,hold_slack_ns,0.00495
csc_die_b,max_delays_ns,11.111
csc_die_b,period_ns,1.111
csc_die_b,power_mw,269.768
csc_die_b,setup_slack_ns,0.213322
csc_die_b,synth_cells,5795
csc_die_b,timed_endpoints,16382
csc_die_b,wire_length_um,117481
csc_die_respin,bench_cycles,9418
csc_die_respin,bench_ghits_per_s,7.2007
csc_die_respin,bench_hits_per_cycle,1
csc_die_respin,bench_sustained_from_ns,3085.2
csc_die_respin,bench_sustained_to_ns,6630.4
csc_die_respin,cell_area_um2,1830.65
csc_die_respin,core_area_um2,124096
csc_die_respin,die_area_um2,126087
csc_die_respin,excepted_endpoints,6110
csc_die_respin,exceptions,10
csc_die_respin,hold_slack_ns,0.006229
csc_die_respin,max_delays_ns,11.111
csc_die_respin,period_ns,1.111
csc_die_respin,power_mw,284.035
csc_die_respin,setup_slack_ns,0.216836
csc_die_respin,synth_cells,5799
csc_die_respin,timed_endpoints,16382
csc_die_respin,wire_length_um,113335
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
csc_slice_b,bench_cycles,10857
csc_slice_b,bench_ghits_per_s,7.2007
csc_slice_b,bench_hits_per_cycle,1
csc_slice_b,bench_sustained_from_ns,3085.2
csc_slice_b,bench_sustained_to_ns,6630.4
csc_slice_b,cell_area_um2,4929.59
csc_slice_b,core_area_um2,13828.8
csc_slice_b,die_area_um2,14338.3
csc_slice_b,excepted_endpoints,0
csc_slice_b,exceptions,2
csc_slice_b,hold_slack_ns,0.005634
csc_slice_b,period_ns,1.111
csc_slice_b,power_mw,33.0906
csc_slice_b,setup_slack_ns,0.046816
csc_slice_b,synth_cells,25223
csc_slice_b,timed_endpoints,37422
csc_slice_b,wire_length_um,176578
csc_slice_respin,bench_cycles,9418
csc_slice_respin,bench_ghits_per_s,7.2007
csc_slice_respin,bench_hits_per_cycle,1
csc_slice_respin,bench_sustained_from_ns,3085.2
csc_slice_respin,bench_sustained_to_ns,6630.4
csc_slice_respin,cell_area_um2,4537.81
csc_slice_respin,core_area_um2,13084.2
csc_slice_respin,die_area_um2,13574.1
csc_slice_respin,excepted_endpoints,0
csc_slice_respin,exceptions,2
csc_slice_respin,hold_slack_ns,0.006043
csc_slice_respin,period_ns,1.111
csc_slice_respin,power_mw,34.8722
csc_slice_respin,setup_slack_ns,0.049497
csc_slice_respin,synth_cells,22773
csc_slice_respin,timed_endpoints,36650
csc_slice_respin,wire_length_um,163740
csc_slice_sticky,bench_cycles,9382
csc_slice_sticky,bench_ghits_per_s,7.2007
csc_slice_sticky,bench_hits_per_cycle,1
csc_slice_sticky,bench_sustained_from_ns,3045.3
csc_slice_sticky,bench_sustained_to_ns,6590.5
csc_slice_sticky,cell_area_um2,4537.81
csc_slice_sticky,core_area_um2,13084.2
csc_slice_sticky,die_area_um2,13574.1
csc_slice_sticky,excepted_endpoints,0
csc_slice_sticky,exceptions,2
csc_slice_sticky,hold_slack_ns,0.005989
csc_slice_sticky,period_ns,1.111
csc_slice_sticky,power_mw,34.9209
csc_slice_sticky,setup_slack_ns,0.049404
csc_slice_sticky,synth_cells,22547
csc_slice_sticky,timed_endpoints,36614
csc_slice_sticky,wire_length_um,161632
csc_slice_tie,bench_cycles,9382
csc_slice_tie,bench_ghits_per_s,7.2007
csc_slice_tie,bench_hits_per_cycle,1
csc_slice_tie,bench_sustained_from_ns,3045.3
csc_slice_tie,bench_sustained_to_ns,6590.5
csc_slice_tie,cell_area_um2,4537.81
csc_slice_tie,core_area_um2,13084.2
csc_slice_tie,die_area_um2,13574.1
csc_slice_tie,excepted_endpoints,0
csc_slice_tie,exceptions,2
csc_slice_tie,hold_slack_ns,0.006001
csc_slice_tie,period_ns,1.111
csc_slice_tie,power_mw,34.9259
csc_slice_tie,setup_slack_ns,0.049581
csc_slice_tie,synth_cells,22110
csc_slice_tie,timed_endpoints,36648
csc_slice_tie,wire_length_um,163474
