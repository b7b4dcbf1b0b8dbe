source flow/common.tcl
source flow/top/settings.tcl
source flow/top/top.tcl

# a timing round on the routed top, on extracted wires, with every mode at the slow and the fast corner at once, so
# that hold repair in the test modes, where both trees run from scan_clk and the paths between the domains get
# hold checks, never takes setup slack that the functional mode needs; only what changed is routed again
proc load_modes {stage} {
    foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)] {
        read_liberty $lib
    }
    read_db $::build/$stage.odb
    set ::clock_tree_built 1
    set ::flow_scan_free 1
    foreach {mode sdc} [list func $::env(SDC_FILE) shift $::env(TOP_SDC_SHIFT) capture $::env(TOP_SDC_CAPTURE)] {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty $::env(LIB_FILES)
        define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
        read_sdc -mode $mode $sdc
    }
    set_mode func
    source $::platform/setRC.tcl
    bar_cells
    run_hook constraints
}

set mode all
load_modes $::env(ECO_FROM)
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set block [ord::get_db_block]

# the column broadcasts stay single wires; those whose far pin comes near its slew limit are routed again at double
# width: a few reached 0.36 ns against 0.31 at sign-off (t3), and the rule on all 2,800 of them overflowed M7 over
# the partitions (t4, stopped at global routing). The pins' limits are 300 to 320 ps (the constraints' unit); with
# an aim of 260 ps, 6 nets were widened and sign-off still found 4 pins over their limit (t6)
set column_slew_aim 200
set held 0
set widen {}
foreach {net driver near north} [column_nets] {
    $net setDoNotTouch 1
    incr held
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] && ![$iterm isOutputSignal]} {
            set pin [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $column_slew_aim} {
                lappend widen $net
                break
            }
        }
    }
}
puts "eco $mode: $held column nets held, [llength $widen] of them to go at double width"

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
create_ndr -name column_wide -width *2
foreach net $widen {
    assign_ndr -ndr column_wide -net [$net getName]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# the first round takes out the hold buffers of the earlier stages, which padded paths against the tree as the
# estimates had it, up to 150 ps more than the balanced tree needs (t3); the rounds then pad against the routed tree
set cut_nets {}
if {[info exists ::env(ECO_STRIP_HOLD)] && $::env(ECO_STRIP_HOLD)} {
    set names {}
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    lappend cut_nets [[$iterm getNet] getName]
                }
            }
            $inst setDoNotTouch 0
        }
    }
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    puts "eco $mode: [llength $names] hold buffers taken out"
}
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
repair_timing -setup -skip_last_gasp
# a second hold pass takes the ends that the first left, which it did at 10 of them in the test modes (t6)
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

# unchanged cells hold their places while the new and resized ones are legalized
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# the wires of every net on a changed cell are routed again
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
foreach name [lsort -unique $cut_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco $mode: [llength $changed] cells changed, $rerouted wires cut"
global_route -end_incremental
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
detailed_route -output_drc $build/reports/9_eco_$mode.drc.rpt -droute_end_iter $route_iterations
filler_placement {DECAP* FILLER*}
global_connect
check_partitions
check_supplies
check_placement

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_clock_skew -digits 1 > $build/reports/9_eco_$mode.skew.rpt
report_stage 9_eco_$mode
save_stage $::env(ECO_TO)
write_spef $build/$::env(ECO_TO).spef
