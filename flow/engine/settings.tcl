# floorplan
set utilization 0.52
set core_aspect 0.79
# cells added from scan to placement repair, as a share of the synthesized cell area
set placement_growth 1.06
set macro_halo 1.5
# back-to-back memories stand this far apart, over the M4 spacing of their full-size obstructions
set pair_gap 0.108
set pin_edge_margin 4.0
# a band of four rows' height between core and die along the north and south edges, where the straps stop,
# leaves the pin tracks of those edges free
set pin_band 1.08
set routing_layers M2-M6
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4}

# power grid
set strap_pitch 2.7
set strap_offset 0.3
# no M5 strap connects to a memory's M4 supply bars within this reach of its pin edge
set pin_edge_reach 0.25

# tap cells
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set scan_chains 4
set scan_flops {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}

# placement
set place_density 0.62

# clock tree
# LVT, with the strongest sizes: the tree then needs fewer levels, and each stage is quicker than in RVT, so the
# derates take less on every path (the latest register at 273.6 ps at SS against 338.2 ps in RVT)
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30
# the tree builder may copy a clock gate and place each copy beside the registers it feeds, so that the gates stand
# deep in one balanced tree and paths between gate groups share most of it
set clock_gate_copies 1
# flat timing across the levels reads hold in the partition 4 to 6 ps worse than alone
set hold_margin 5
# an input register at the slow corner needs up to 40 ps of hold padding, since its 30 ps budget counts from the
# mean arrival under early derates and the register sits up to 30 ps after the mean under late ones
set hold_buffer_percent 30

# routing
set routing_adjustment 0.25
