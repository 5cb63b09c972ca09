name,figure,value
pbc,bench_checkpoint_cycles,2950
pbc,bench_resume_checkpoint_cycles,3132
pbc,bench_tile_updates_per_cycle,2
pbc,cell_area_um2,17947.6
pbc,core_area_um2,57510.8
pbc,die_area_um2,58856.5
pbc,excepted_endpoints,312
pbc,exceptions,14
pbc,hold_slack_ns,0.00189
pbc,max_delays_ns,7.811
pbc,period_ns,0.937
pbc,power_mw,75.0424
pbc,setup_slack_ns,0.006371
pbc,synth_cells,99519
pbc,timed_endpoints,207884
pbc,wire_length_um,1.04217e+06
