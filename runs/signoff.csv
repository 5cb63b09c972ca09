name,figure,value
pbc,bench_checkpoint_cycles,2950
pbc,bench_resume_checkpoint_cycles,3132
pbc,bench_tile_updates_per_cycle,2
pbc,cell_area_um2,17952.4
pbc,core_area_um2,57510.8
pbc,die_area_um2,58856.5
pbc,excepted_endpoints,308
pbc,exceptions,14
pbc,hold_slack_ns,0.00376
pbc,max_delays_ns,7.811
pbc,period_ns,0.937
pbc,power_mw,75.3127
pbc,setup_slack_ns,0.00565
pbc,synth_cells,98964
pbc,timed_endpoints,208034
pbc,wire_length_um,1.05247e+06
