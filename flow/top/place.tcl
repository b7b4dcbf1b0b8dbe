source flow/common.tcl
source flow/top/settings.tcl
source flow/scan.tcl
source flow/top/top.tcl

load_stage 5_scan
set_routing_layers -signal $routing_layers

# first placement
global_placement -density $place_density

# timing-driven placement and repair; the column nets are held before it and their drivers put back after it
hold_column_nets
global_placement -density $place_density -timing_driven -skip_initial_place
pull_columns
hold_column_nets
place_column_drivers $column_driver_rows

# scan chains, once the column registers stand in their strips
top_scan_stitch scan_in scan_out BUFx2_ASAP7_75t_R
global_connect
check_constrained
bridge_crossings $bridge_buffer
global_connect
place_clock_muxes
buffer_ports -inputs -outputs -buffer_cell $port_buffer
buffer_remaining_ports $clock_port_buffer $port_buffer
detailed_placement
estimate_parasitics -placement
# test_mode is constant in every mode's constraints but crosses the die to both clock muxes and every partition
repair_design -case_ports
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement
estimate_parasitics -placement

global_connect
check_partitions
check_supplies
check_constrained

report_stage 6_place
save_stage 6_place
