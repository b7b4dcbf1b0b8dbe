source flow/common.tcl
source flow/top/settings.tcl
source flow/top/top.tcl

# after routing, on extracted wires: the tree stage balanced on estimated wires, and the routed tree came out up to
# 150 ps apart (t3). Every arrival is read first; the top registers are then aimed at the partitions' mean pin plus
# their own latency, each partition pin moves to that mean by whole stages, and each feeder, clock gate and the
# fab_clk tree's root gains or loses delay stages, a gate down to its first one. Returns the cells added and the names of the nets whose loads changed.
proc rebalance_clocks {stage_master stage_delay round} {
    set block [ord::get_db_block]

    # partition pins, each behind its pin or drop buffer
    set pins {}
    set slews {}
    for {set engine 0} {$engine < 8} {incr engine} {
        set pin [get_pins u_engine$engine/clk]
        set column [expr {$engine % 4}]
        set buffer [$block findInst [expr {$engine < 4 ? "clock_pin_$column" : "clock_drop_$column"}]]
        lappend pins $engine $buffer [get_property $pin arrival_max_rise]
        lappend slews [get_property $pin slew_max_rise]
    }
    lassign [partition_clock_latency [expr {[tcl::mathop::+ {*}$slews] / 8.0}]] inside_min inside_max
    set inside [expr {$::clock_view_derate * ($inside_min + $inside_max) / 2.0}]

    # feeders, clock gates and the fab_clk tree's top load, behind the delay stages in front of it
    set loads {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match clock_feed_* $name]} {
            lappend loads $inst A [tap_registers $inst]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            lappend loads $inst CLK [tap_registers $inst]
        }
    }
    set fab_load [first_load [[[$block findInst u_fab_clock_mux.u_mux] findITerm Y] getNet]]
    while {[string match clock_delay_* [[$fab_load getInst] getName]]} {
        set fab_load [first_load [[[$fab_load getInst] findITerm Y] getNet]]
    }
    lappend loads [$fab_load getInst] [[$fab_load getMTerm] getName] \
        [lmap pin [all_registers -clock fab_clk -clock_pins] {get_full_name $pin}]
    set groups {}
    foreach {inst pin registers} $loads {
        if {![llength $registers]} {
            continue
        }
        lassign [spread $registers] early late
        set stages 0
        set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
        while {$driver ne "NULL" && [string match clock_delay_* [[$driver getInst] getName]]} {
            incr stages
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        # the first stage of a chain takes the long wire from the feeder, and the cell behind it would see that
        # wire's slow edge in its place: it stays, but where a run's last stage stands beside the gate
        set kept [expr {$driver ne "NULL" && [string match clock_run_* [[$driver getInst] getName]] ? 0 : 1}]
        lappend groups $inst $pin [llength $registers] $early $late [expr {max(0, $stages - $kept)}]
    }

    # the aim: the partitions' mean pin plus their own latency, which is the partitions' mean register, from which
    # flat timing counts the port budgets (27 ps before the top's own reference in release 1.1, 22 ps in t24)
    set mean [expr {[tcl::mathop::+ {*}[lmap {engine buffer arrival} $pins {set arrival}]] / 8.0}]
    # clock gates that come later even without their delay stages stay late: raising the aim to them put the
    # whole block 70 to 100 ps later (t3, t5), and every port path pays a tenth of the latency in derates
    set target [expr {$mean + $inside}]
    set fab_target [expr {$target - [fab_test_offset]}]
    puts [format "clock rebalance %d: mean partition pin %.1f ps, partitions' own latency %.1f ps, top registers aimed at %.1f ps" \
        $round $mean $inside $target]

    # the edits
    foreach inst [$block getInsts] {
        if {[string match clock_* [$inst getName]]} {
            $inst setDoNotTouch 0
        }
    }
    set added {}
    set touched {}
    foreach {engine buffer arrival} $pins {
        set stages [expr {int(round(($target - $inside - $arrival) / $stage_delay))}]
        for {set index 0} {$index < $stages} {incr index} {
            lappend touched [[[$buffer findITerm A] getNet] getName]
            lappend added [chain_stage $buffer A $stage_master b${round}_$index]
        }
        puts [format "clock rebalance %d: u_engine%d pin at %.1f ps, %+d stages" $round $engine $arrival $stages]
    }
    foreach {inst pin count early late stages} $groups {
        set aim [expr {$inst eq [$fab_load getInst] ? $fab_target : $target}]
        set change [expr {int(round(($aim - ($early + $late) / 2.0) / $stage_delay))}]
        # a group still late with all but its first stage gone has its remaining stages in the feeder's cell, but
        # for a stage at the end of a long run, whose larger input would slow the run's edge further (0.321 ns
        # against 0.32 in t11)
        if {$change < -$stages} {
            set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
            while {$driver ne "NULL" && [string match clock_delay_* [[$driver getInst] getName]]} {
                set stage [$driver getInst]
                set input [get_pins [$stage getName]/A]
                if {[[$stage getMaster] getName] ne [dict get $::clock_trunk_cells feeder]
                    && max([get_property $input slew_max_rise], [get_property $input slew_max_fall]) < $::clock_stage_slew_in} {
                    $stage swapMaster [[ord::get_db] findMaster [dict get $::clock_trunk_cells feeder]]
                    lappend added $stage
                    lappend touched [[[$stage findITerm A] getNet] getName] [[[$stage findITerm Y] getNet] getName]
                    puts [format "clock rebalance %d: %s takes %s" $round [$stage getName] [dict get $::clock_trunk_cells feeder]]
                }
                set driver [[[$stage findITerm A] getNet] getFirstOutput]
            }
        }
        set change [expr {max($change, -$stages)}]
        for {set index 0} {$index < $change} {incr index} {
            lappend touched [[[$inst findITerm $pin] getNet] getName]
            lappend added [chain_stage $inst $pin $stage_master b${round}_$index]
        }
        for {set index 0} {$index < -$change} {incr index} {
            set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
            set stage [$driver getInst]
            lappend touched [[[$stage findITerm A] getNet] getName]
            drop_stage $stage
        }
        if {$change} {
            puts [format "clock rebalance %d: %s, %d registers at %.1f to %.1f ps, %d stages, %+d" $round [$inst getName] \
                $count $early $late $stages $change]
        }
    }
    hold_clock_cells
    return [list $added [lsort -unique $touched]]
}

# the first delay stage of each clock gate takes a plain wire from the gates' feeder in the row channel; where its edge
# comes slower than the aim (0.39 ns at the root table's gates, 300 um away, in t3), the stage moves to the corner
# of that wire's run, so that the run is cut in two. Returns the stages moved and the names of their nets.
proc split_gate_runs {aim} {
    set block [ord::get_db_block]
    set boxes [lmap inst [partitions] {$inst getBBox}]
    set moved {}
    set nets {}
    set slow {}
    set strong {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set stage ""
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        while {$driver ne "NULL" && [string match clock_delay_* [[$driver getInst] getName]]} {
            set stage [$driver getInst]
            set driver [[[$stage findITerm A] getNet] getFirstOutput]
        }
        if {$stage eq "" || $driver eq "NULL"} {
            continue
        }
        # a stage of the delay cell that drives the run itself came out up to 210 ps slow (t7: the gates of
        # column 2 and of root entries 3 to 5, 60 to 80 ps after the rest); such a stage takes the feeder's cell
        set next [[[$inst findITerm CLK] getNet] getFirstOutput]
        while {$next ne "NULL" && [string match clock_delay_* [[$next getInst] getName]]} {
            set cell [$next getInst]
            set output [get_pins [$cell getName]/Y]
            if {max([get_property $output slew_max_rise], [get_property $output slew_max_fall]) > $::clock_stage_slew
                && [[$cell getMaster] getName] ne [dict get $::clock_trunk_cells feeder]} {
                lappend strong $cell
            }
            set next [[[$cell findITerm A] getNet] getFirstOutput]
        }
        set pin [get_pins [$stage getName]/A]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $aim} {
            lappend slow $stage [$driver getInst] $slew
        }
    }
    # every slew is read before any stage moves, since a moved stage's wires lose their extracted values
    foreach cell [lsort -unique $strong] {
        puts [format "clock split: %s takes %s" [$cell getName] [dict get $::clock_trunk_cells feeder]]
        $cell setDoNotTouch 0
        $cell swapMaster [[ord::get_db] findMaster [dict get $::clock_trunk_cells feeder]]
        $cell setDoNotTouch 1
        lappend moved $cell
        lappend nets [[[$cell findITerm A] getNet] getName] [[[$cell findITerm Y] getNet] getName]
    }
    foreach {stage feeder slew} $slow {
        lassign [$feeder getLocation] fx fy
        lassign [$stage getLocation] sx sy
        set place ""
        foreach {x y} [list $sx $fy $fx $sy] {
            set free 1
            foreach box $boxes {
                if {$x > [$box xMin] - 2000 && $x < [$box xMax] + 2000 && $y > [$box yMin] - 2000 && $y < [$box yMax] + 2000} {
                    set free 0
                }
            }
            if {$free} {
                set place [list $x $y]
                break
            }
        }
        if {$place eq ""} {
            puts [format "clock split: %s at %.0f ps of slew, no free corner" [$stage getName] $slew]
            continue
        }
        $stage setLocation {*}$place
        # at the corner the stage drives the second half of the run
        $stage setDoNotTouch 0
        $stage swapMaster [[ord::get_db] findMaster [dict get $::clock_trunk_cells feeder]]
        $stage setDoNotTouch 1
        lappend moved $stage
        lappend nets [[[$stage findITerm A] getNet] getName] [[[$stage findITerm Y] getNet] getName]
        puts [format "clock split: %s at %.0f ps of slew, moved to %.1f %.1f" [$stage getName] $slew \
            [microns [lindex $place 0]] [microns [lindex $place 1]]]
    }
    return [list $moved $nets]
}

proc first_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "no load on [$net getName]"
}


# the routed tree balanced again on extracted wires: a round that splits slow runs to clock gates, then two rounds in
# which stages are added or dropped, placed beside their cells; only the nets that they touch are routed again
# slew at a gate's first delay stage above which that stage moves to the corner of its run, in the constraints' unit
set clock_split_slew 250
# output slew of a gate's delay stage above which it takes the feeder's cell
set clock_stage_slew 60
# input slew of a late gate's stage above which it keeps its cell
set clock_stage_slew_in 150
load_stage 8_route 1
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]
remove_fillers
# round 0 only splits the slow runs, so that the two balancing rounds time routed wires throughout
foreach round {0 1 2} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    global_route -start_incremental
    if {$round == 0} {
        lassign [split_gate_runs $clock_split_slew] added touched
    } else {
        lassign [rebalance_clocks $clock_delay_cell $clock_stage_delay $round] added touched
    }
    puts "clock rebalance $round: [llength $added] stages added, [llength $touched] nets touched"
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach name $touched {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/reports/8_balance_$round.drc.rpt -droute_end_iter $route_iterations
}
filler_placement {DECAP* FILLER*}
global_connect
check_partitions
check_supplies
check_placement

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_clock_skew -digits 1 > $build/reports/8_balance.skew.rpt
report_stage 8_balance
save_stage 8_balance
write_spef $build/8_balance.spef
