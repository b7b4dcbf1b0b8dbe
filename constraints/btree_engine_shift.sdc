set_cmd_units -time ps -capacitance fF

# clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test controls
# shift mode: every scan flop takes its scan input and every clock gate is held open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# electrical
# inputs come from top-level registers and outputs cross up to 150 um of unbuffered M7 (0.147 fF/um)
# to a column register in the strip
if {![info exists ::views_without_driver] || !$::views_without_driver} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 23 [all_outputs]
# the column registers take the outputs straight from the pins
set_max_transition 150 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_64x21}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_64x21}]

# boundary budgets
# half the scan period on each side, as in functional mode
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set boundary_inputs [delete_from_list [all_inputs] [get_ports {clk test_mode scan_en}]]
set_input_delay {*}$outside -max 5000 $boundary_inputs
# the earliest data, as in functional mode: timed flat at the fast corner in shift, the data reaches the pins no
# sooner than 40.5 ps after the reference register's early clock and scan_in no sooner than 35.5 ps (t33 on
# sign-off's parasitics), so the budget of 30 ps leaves the top 5.5 ps or more; own-input-floor reads them again
set_input_delay {*}$outside -min 30 $boundary_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
