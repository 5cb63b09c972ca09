name,figure,value
pbc,bench_checkpoint_cycles,2933
pbc,bench_tile_updates_per_cycle,2
pbc,cell_area_um2,14567
pbc,core_area_um2,50703.4
pbc,die_area_um2,51967.5
pbc,excepted_endpoints,308
pbc,exceptions,14
pbc,hold_slack_ns,0.002041
pbc,max_delays_ns,7.811
pbc,period_ns,0.937
pbc,power_mw,69.6594
pbc,setup_slack_ns,0.005348
pbc,synth_cells,79090
pbc,timed_endpoints,162126
pbc,wire_length_um,755322
