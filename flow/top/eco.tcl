source flow/common.tcl
source flow/top/settings.tcl
source flow/top/top.tcl

# a timing round on the routed top, on extracted wires, with every mode at every corner at once, so
# that hold repair in the test modes, where both trees run from scan_clk and the paths between the domains get
# hold checks, never takes setup slack that the functional mode needs; only what changed is routed again
proc load_modes {stage} {
    foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES) $::env(TYPICAL_LIB_FILES)] {
        read_liberty $lib
    }
    read_db $::build/$stage.odb
    set ::clock_tree_built 1
    set ::flow_scan_free 1

    # one mode for each corner, as sign-off times them: the port budgets count from the register nearest the
    # mean arrival, which sign-off picks at each corner alone on extracted wires, and with both corners in one
    # mode, or before extraction, the flow picked a register 25 to 30 ps away (t6 to t8). While a mode's
    # constraints are read, the arrival helper sees only that mode's scene
    set modes [list func $::env(SDC_FILE) shift $::env(TOP_SDC_SHIFT) capture $::env(TOP_SDC_CAPTURE)]
    set corners [list slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES) typical $::env(TYPICAL_LIB_FILES)]
    foreach {mode sdc} $modes {
        foreach {corner libs} $corners {
            set_mode ${mode}_$corner
            define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $libs
        }
    }
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
    rename ::sta::scenes ::flow_all_scenes
    foreach {mode sdc} $modes {
        foreach {corner libs} $corners {
            set_mode ${mode}_$corner
            set ::flow_scene ${mode}_$corner
            set ::flow_scene_asked 0
            proc ::sta::scenes {} {
                incr ::flow_scene_asked
                lmap scene [::flow_all_scenes] {
                    if {[$scene name] ne $::flow_scene} continue
                    set scene
                }
            }
            read_sdc -mode ${mode}_$corner $sdc
            if {!$::flow_scene_asked} {
                error "eco: the constraints of ${mode}_$corner picked their reference registers without asking for the scenes"
            }
        }
    }
    rename ::sta::scenes {}
    rename ::flow_all_scenes ::sta::scenes
    set_mode func_slow
    source $::platform/setRC.tcl
    bar_cells
    run_hook constraints
}

set mode all
load_modes $::env(ECO_FROM)
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set block [ord::get_db_block]

# the column broadcasts stay single wires, each from a CKINVDCx16 or x20 at the near partition's edge; those whose
# far pin comes near its slew limit are routed again under a double-width rule: a few pins reached 0.36 ns against
# 0.31 at sign-off (t3). The router writes these wires at minimum width all the same, and with the rule on 279 nets
# sign-off still found one pin 10 ps over (t10), on a net that the router took 38 um out of its way. The pins'
# limits are 300 to 320 ps (the constraints' unit)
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
puts "eco $mode: $held column nets held, [llength $widen] of them to go at double width"

# the first round takes out the hold buffers of the earlier stages, which padded paths against the tree as the
# estimates had it, up to 150 ps more than the balanced tree needs (t3); the rounds then pad against the routed tree
set cut_nets {}
if {[info exists ::env(ECO_STRIP_HOLD)] && $::env(ECO_STRIP_HOLD)} {
    set names {}
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            # a hold buffer that drives a port has taken the place of the port's buffer, and stays
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [llength [$output getBTerms]]} {
                continue
            }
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
repair_timing -setup -skip_last_gasp -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
repair_timing -setup -skip_last_gasp -setup_margin $eco_setup_margin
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

# on the routed wires, the hold buffers that paths short of setup can spare, and their nets routed again
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
global_route -start_incremental
set trimmed [trim_hold_buffers $eco_hold_margin $eco_setup_margin]
lappend trimmed {*}[trim_hold_surplus $eco_hold_margin $hold_trim_reserve]
lassign [pad_hold_ends $eco_hold_margin $pad_setup_margin $hold_pad_cells] padded pad_nets
lassign [pad_hold_ends $fab_hold_margin $pad_setup_margin $hold_pad_cells [all_registers -clock fab_clk -data_pins]] \
    padded pad_nets
lassign [pad_hold_ends $scan_in_hold_margin $pad_setup_margin $hold_pad_cells [get_pins u_engine*/scan_in*]] padded pad_nets
if {[llength $trimmed] || [llength $padded]} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $padded} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach name [concat $trimmed $pad_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
if {[llength $trimmed] || [llength $padded]} {
    detailed_route -output_drc $build/reports/9_eco_${mode}_trim.drc.rpt -droute_end_iter $route_iterations
}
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
