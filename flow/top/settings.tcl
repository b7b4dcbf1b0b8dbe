# floorplan
# channels between partitions, and the margin outside the outer columns for the wires to their side pins
set channel 10.8
set edge_channel 8.0
set north_strip 50.0
set south_strip 40.0
# partitions stand on a grid where the top's M3, M4 and M5 tracks and the rows meet their own, so that their
# pins lie on the top's tracks: 0.432 um in x (12 M3, 9 M5, 8 sites), 2.16 um in y (45 M4 tracks, 8 rows)
set partition_grid_x 0.432
set partition_grid_y 2.16
set core_margin 1.08
set row_channel_window 4.0
set routing_layers M2-M7
set clock_layers M5-M7
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_pitch_tracks 4

# tap cells
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set partition_halo 0.54

# power grid
set rail_width 0.018
set strip_strap_pitch 10.8
set m7_strap_width 0.544
set m7_strap_pitch 10.8
# the M8 and M9 mesh carries the whole block's current, 0.51 A a rail (357 mW at 0.7 V in t7), from the bumps
# to the M7 straps; M9 reads 0.4 ohm a square, and at 1.6 um every 25 um VSS dropped 2.10% against 2% (t7), so
# the pitch is halved, which doubles the mesh's conductance (M8 takes no strap wider than 2.0 um)
set upper_strap_width 1.6
set upper_strap_pitch 12.5
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# scan
set scan_flops {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}

# placement
set place_density 0.60
set bridge_buffer BUFx6f_ASAP7_75t_R
set port_buffer BUFx4_ASAP7_75t_R
# rows along each partition edge that hold the drivers of the column broadcasts
set column_driver_rows 40

# clock tree
# trunk, branch, pin and drop buffers are placed by script and the tree builder works below the taps; the
# trunk runs on M7 under a rule of double width and spacing, and is timed as such. Clock buffers are LVT: in RVT
# the run from the pin to the partitions' pins took about 340 ps at SS (t24), in LVT 275 ps (t27)
set clock_trunk_cells {
    trunk BUFx24_ASAP7_75t_L branch BUFx24_ASAP7_75t_L pin BUFx24_ASAP7_75t_L drop BUFx24_ASAP7_75t_L
    feeder BUFx16f_ASAP7_75t_L tap BUFx12_ASAP7_75t_L
}
# the runs from the gates' feeders to the clock gates: the longest wire between two of their stages, and the distance
# within which gates share a run, in microns (flow/top/top.tcl, build_gate_runs). A run shorter than the step gets no
# stage, as those to response router columns 0, 1 and 3 along the north strip (17 to 53 um in t24)
set clock_run_step 120
set clock_run_cluster 30
set clock_delay_cell BUFx4_ASAP7_75t_L
# the sizes that the last stage before the north partitions' pins may take (flow/top/top.tcl, balance_taps)
set clock_pin_stage_cells {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# delay of one such stage at the slow corner, as the tree's first timing read it (25.9 ps in t27)
set clock_stage_delay 27
# the timer reads the top's arrivals under the constraints' late cell derate, and the partition's latency from its
# view's tables without it: the aim takes the view's latency under the same derate, else the top's registers come
# about a twentieth of the partition's latency (12 ps) before the partitions' registers (block skew 51.1 ps in
# t27, 43.1 ps with the derate in t29); the factor is the constraints' late cell derate, and the two must agree
set clock_view_derate 1.05
set clock_gate_cell ICGx2_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# the buffer at each clock port, ahead of the clock muxes
set clock_port_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M7
set clock_max_skew 25
# no tree is built to end later than it can to spare hold buffers: the tree builder had built trees up to 152 ps
# later (t17), past the delay stages that the balance can take off, and the balance sets every group's time
set clock_tree_waits 0
set hold_margin 5
# after routing, on extracted wires: sign-off read fast-corner hold 11 ps worse than the flow's last estimate (t2)
set eco_hold_margin 10
# the flow picks the port budgets' reference register as sign-off does, yet read the port paths 12 ps better (t8)
set eco_setup_margin 15
# the cells that pad hold ends on the routed top, tried in this order (flow/top/top.tcl, pad_hold_ends)
set hold_pad_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
# the setup that a pad leaves, on the routed and extracted top: of release 1.0's input ends within 100 ps of
# failing setup, timed by the flow's extraction and again by sign-off's parasitics, none read more than 7.6 ps
# better in the flow (make port-correlation, runs/top_closure.rst)
set pad_setup_margin 10
# hold into the fab_clk registers from ports and core_clk registers reads worse in shift at FF on sign-off's
# parasitics than on the flow's, since sign-off times the scan_clk run to the fab_clk mux slower: up to 24.6 ps on
# the AHB-Lite inputs in t31, and up to 39.8 ps on the reset synchronizer's scan link in t40, whose capture clock
# came 51 ps later against 14 ps on its launch, so these ends are padded further
set fab_hold_margin 45
# the partitions' scan_in pins: the partition's constraints take their data no sooner than 30 ps after its
# reference clock, and on t41 u_engine7/scan_in[1] held +25.7 ps at the top (shift, FF, the flow's extraction)
# while its data came 0.1 ps before that budget (own-input-floor), so these ends are padded further
set scan_in_hold_margin 35
# what the routed top's trim of surplus hold buffers leaves above the hold margin, for the merged nets' new wires
set hold_trim_reserve 3
set hold_buffer_percent 40

# routing
set routing_adjustment 0.25
# the router stops after this many rounds and leaves what it could not mend in its report
set route_iterations 16
