# a minimum input delay that the top cannot give: its flop drives the partition's input with no delay between
# them, so the earliest data comes far sooner than 200 ps after the reference register's clock
set_cmd_units -time ps -capacitance fF
create_clock -name core_clk -period 1176 [get_ports clk]
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 300 [get_ports d_in]
set_input_delay {*}$outside -min 200 [get_ports d_in]
set_output_delay {*}$outside -max 100 [get_ports q_out]
