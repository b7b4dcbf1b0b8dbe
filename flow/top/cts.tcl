source flow/common.tcl
source flow/top/settings.tcl
source flow/top/top.tcl

load_stage 6_place
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# the builder takes nets by plain names, so the gated and fab_clk nets get names without brackets; each clock
# gate drives a whole column register or root entry, so it takes the next size
set block [ord::get_db_block]
set gate 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        [[$inst findITerm GCLK] getNet] rename clock_gated_${gate}_net
        $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
        incr gate
    }
}
[[[$block findInst u_fab_clock_mux.u_mux] findITerm Y] getNet] rename clock_fab_net
place_clock_gates

# core_clk trunk and branches
lassign [build_clock_trunk $clock_trunk_cells] trunk_nets tap_nets balanced
lappend trunk_nets {*}[build_gate_runs [dict get $clock_trunk_cells feeder] $clock_run_step $clock_run_cluster]
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach net [build_scan_clock [dict get $clock_trunk_cells trunk]] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement

# trees below the taps and clock gates, and on fab_clk
set tree_nets [lmap net $tap_nets {$net getName}]
for {set index 0} {$index < $gate} {incr index} {
    if {"clock_gated_${index}_net" ni $tree_nets} {
        lappend tree_nets clock_gated_${index}_net
    }
}
lappend tree_nets clock_fab_net
set tree_options {}
run_hook tree
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers {*}$tree_options

# the feeders and gates delayed to the partitions' latency, and the fab_clk tree to theirs
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set target [balance_taps $balanced $clock_delay_cell $clock_stage_delay]
balance_fab_tree $target $clock_delay_cell $clock_stage_delay
hold_clock_cells
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1 > $build/reports/7_cts.skew.rpt

# timing with the tree, and the port budgets taken against its mean arrival; functional hold gets no round of its
# own here, since the ECO takes every hold buffer out and pads all modes afresh on the routed top
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement
estimate_parasitics -placement

global_connect
check_partitions
check_supplies
check_top_constrained
report_stage 7_cts
save_stage 7_cts
