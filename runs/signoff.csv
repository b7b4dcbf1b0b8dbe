name,figure,value
btree_engine,bench_cycles_per_step_x100,400
btree_engine,bench_loop_cycles,7
btree_engine,cell_area_um2,5466.14
btree_engine,core_area_um2,23995.3
btree_engine,die_area_um2,24371.7
btree_engine,excepted_endpoints,0
btree_engine,exceptions,4
btree_engine,hold_slack_ns,0.00776
btree_engine,period_ns,1.176
btree_engine,power_mw,42.3185
btree_engine,setup_slack_ns,0.145073
btree_engine,synth_cells,23844
btree_engine,timed_endpoints,36526
btree_engine,wire_length_um,358262
btree_top,bench_cycles_per_step_x100,400
btree_top,bench_loop_cycles,7
btree_top,cell_area_um2,6110.59
btree_top,core_area_um2,282638
btree_top,die_area_um2,285070
btree_top,excepted_endpoints,382
btree_top,exceptions,12
btree_top,hold_slack_ns,0.00484
btree_top,max_delays_ns,1.176
btree_top,period_ns,1.176
btree_top,power_mw,354.459
btree_top,setup_slack_ns,0.024744
btree_top,synth_cells,15452
btree_top,timed_endpoints,53847
btree_top,wire_length_um,1.66169e+06
