name,figure,value
btree_engine,bench_cycles_per_step_x100,400
btree_engine,bench_loop_cycles,7
btree_engine,cell_area_um2,5779.92
btree_engine,core_area_um2,23995.3
btree_engine,die_area_um2,24371.7
btree_engine,excepted_endpoints,0
btree_engine,exceptions,4
btree_engine,hold_slack_ns,0.010697
btree_engine,period_ns,1.176
btree_engine,power_mw,42.3478
btree_engine,setup_slack_ns,0.075458
btree_engine,synth_cells,23844
btree_engine,timed_endpoints,36254
btree_engine,wire_length_um,359043
