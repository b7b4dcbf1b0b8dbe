# commands of the router's own, called by the layout stages by step name

# placement and repair effort held fixed, so that runs repeat
proc flow_hook_constraints {} {
    set_effort normal
}

# the tree builder's own options: the skew bound, without which it spends skew on timing; where the settings forbid
# it, no tree built to end later than it can so as to spare hold buffers; and where they allow it, copies of clock
# gates placed beside their registers
proc flow_hook_tree {} {
    lappend ::tree_options -max_skew $::clock_max_skew
    if {[info exists ::clock_tree_waits] && !$::clock_tree_waits} {
        lappend ::tree_options -no_tree_balance
    }
    if {[info exists ::clock_gate_copies] && $::clock_gate_copies} {
        lappend ::tree_options -clone_clock_gates
    }
}
