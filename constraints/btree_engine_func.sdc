set_cmd_units -time ps -capacitance fF

# clock
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test controls
# functional mode holds the scan controls low; the flow sets flow_scan_free to time shift paths too, so that
# they get hold repair, and gives scan_en the budget of the other inputs
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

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
# every port is registered at its pin, so each side of a path across the boundary gets half the period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set boundary_inputs [delete_from_list [all_inputs] [get_ports {clk test_mode scan_en}]]
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
    lappend boundary_inputs {*}[get_ports scan_en]
}
set_input_delay {*}$outside -max 588 $boundary_inputs
# the earliest data: each input is launched by a top register, scan_in by the top's own scan input. Timed flat at
# the fast corner, where hold binds, the top clocks the registers that launch into these pins up to 25 ps ahead of
# the partitions' mean register (mid early to late, response router column 3, run t33 on the flow's parasitics),
# and their clock-to-output (34 ps and more where the data comes earliest) and the top's wires still bring the
# data to the pins no sooner than 40.5 ps after the reference register's early clock, and scan_in no sooner than
# 35.2 ps (t33 on sign-off's parasitics; 35.5 ps in capture mode, which reads these constraints too). The budget
# of 30 ps leaves the top 5.2 ps or more. Raised to 38 ps (scan_in 30) in e12, it saved 104 hold buffers in each
# partition, but the placement's repairs read it too, and the partition's tree and the top's rebuilt on its views
# came out otherwise (t35: block skew 57.1 ps against the target of 50, 646 more hold buffers at the top), so it
# stays at 30. own-input-floor (signoff/own.mk) reads the floors again, flat, on each layout and fails where the
# top's data comes sooner
set_input_delay {*}$outside -min 30 $boundary_inputs
set_output_delay {*}$outside -max 588 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
