# libraries, database and parasitics of one corner
foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
}
read_db $::env(HOLD_DB)
if {$::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
}

# the mode's constraints as the layout flow reads them after the tree: port budgets from the tree's mean arrival,
# and scan_en timed in functional mode
set ::clock_tree_built 1
set ::flow_scan_free 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
if {$::env(HOLD_SPEF) eq ""} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
source scripts/parasitic_check.tcl

set block [ord::get_db_block]
set out [open $::env(HOLD_OUT) w]

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

proc is_partition {inst} {
    expr {[[$inst getMaster] getName] eq "btree_engine"}
}

# the partitions' own clock latency, midway between their earliest and latest register, at the clock pin's slew
set partition_latency 0.0
set partition_view ""
foreach lib $::env(HOLD_LIBS) {
    if {[string match *btree_engine*.lib $lib]} {
        set partition_view $lib
    }
}
if {$partition_view ne ""} {
    source flow/top/top.tcl
    set ::env(LIB_FILES) $partition_view
    set slews {}
    foreach inst [partitions] {
        lappend slews [get_property [get_pins [$inst getName]/clk] slew_max_rise]
    }
    lassign [partition_clock_latency [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]] inside_min inside_max
    set partition_latency [expr {($inside_min + $inside_max) / 2.0}]
    puts $out [format "LATENCY\t%.1f\t%.1f" $inside_min $inside_max]
}

# the reference register of each clock's port budgets
set references [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch $words -reference_pin]
    if {$at >= 0} {
        set pin [lindex $words [expr {$at + 1}]]
        dict set references $name [get_full_name $pin]
        puts $out [format "REFERENCE\t%s\t%s\t%.1f\t%.1f" $name [get_full_name $pin] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
}

# clock group: the clock gate, the named clock cell of the top or the memory's own buffer that a clock pin hangs
# from, past the tree's buffers and the delay stages
set group_of_net [dict create]
proc clock_group {iterm} {
    global group_of_net
    set net [$iterm getNet]
    set seen {}
    set group ""
    while {$group eq ""} {
        if {$net eq "NULL"} {
            set group unclocked
            break
        }
        set name [$net getName]
        if {[dict exists $group_of_net $name]} {
            set group [dict get $group_of_net $name]
            break
        }
        lappend seen $name
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            set group [expr {[llength $ports] ? "port [[lindex $ports 0] getName]" : "undriven"}]
            break
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        set inst_name [$inst getName]
        if {[string match clkbuf_memory_* $inst_name]} {
            set group "memory"
            foreach load [[[$inst findITerm Y] getNet] getITerms] {
                if {[$load isInputSignal]} {
                    set group "memory [[$load getInst] getName]"
                }
            }
        } elseif {[string match ICG* $cell] || [regexp {^clock_(feed|gates|branch|trunk|pin|drop)_} $inst_name]
            || ![regexp {^(BUF|INV)} $cell]} {
            set group $inst_name
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    foreach name $seen {
        dict set group_of_net $name $group
    }
    return $group
}

proc iterm_of {pin_name} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "no instance pin $pin_name in the database"
    }
    return $iterm
}

# clock pin of a register, memory or partition
proc clock_pin_of {pin} {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_macro] && [llength [get_pins -quiet [get_full_name $inst]/clk]]} {
        return [get_pins [get_full_name $inst]/clk]
    }
    foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $candidate is_clock]} {
            return $candidate
        }
    }
    return ""
}

proc pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set inst [[iterm_of [get_full_name $pin]] getInst]
    if {[is_partition $inst]} {
        return partition
    }
    return register
}

# hold buffers, joined into chains where one drives the next
set buffers [dict create]
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        dict set buffers [$inst getName] $inst
    }
}
set units [$block getDefUnits]
set chains {}
dict for {name inst} $buffers {
    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [dict exists $buffers [[$driver getInst] getName]]} {
        continue
    }
    set members {}
    set loads 0
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue member]
        lappend members $member
        set output [[$member findITerm Y] getNet]
        incr loads [llength [$output getBTerms]]
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[dict exists $buffers [$load getName]]} {
                lappend queue $load
            } else {
                incr loads
            }
        }
    }
    set area 0.0
    foreach member $members {
        set master [$member getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    if {$driver ne "NULL"} {
        set source "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    } elseif {[llength [$input getBTerms]]} {
        set source [[lindex [$input getBTerms] 0] getName]
    } else {
        set source undriven
    }
    lappend chains $name $members
    puts $out [format "CHAIN\t%s\t%d\t%.4f\t%s\t%d\t%s" $name [llength $members] $area $source $loads \
        [join [lmap member $members {$member getName}] ,]]
}

# the worst hold path through each chain to each of its endpoints
set paths 0
set untimed 0
foreach {head members} $chains {
    set member_names [lmap member $members {$member getName}]
    set ends [find_timing_paths -through [get_pins $head/A] -path_delay min -group_path_count 50 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set checked {}
    foreach end $ends {
        if {[$end is_check] || [$end is_output_delay]} {
            lappend checked $end
        }
    }
    set ends $checked
    if {![llength $ends]} {
        puts $out "UNTIMED\t$head"
        incr untimed
        continue
    }
    foreach end $ends {
        set points [get_property $end points]

        # delay of the chain's buffers along the path, and of every hold buffer on it, each with the wire into it
        set chain_delay 0.0
        set on_path 0
        set hold_delay 0.0
        set hold_count 0
        set arrivals {}
        foreach point $points {
            set pin_name [get_full_name [get_property $point pin]]
            set arrival [get_property $point arrival]
            lassign [split $pin_name /] inst_name port_name
            if {$port_name eq "Y" && [dict exists $buffers $inst_name] && [llength $arrivals] >= 2} {
                set delay [expr {$arrival - [lindex $arrivals end-1]}]
                set hold_delay [expr {$hold_delay + $delay}]
                incr hold_count
                if {[lsearch -exact $member_names $inst_name] >= 0} {
                    set chain_delay [expr {$chain_delay + $delay}]
                    incr on_path
                }
            }
            lappend arrivals $arrival
        }

        # launch: the register's clock pin, the partition's clock pin or the port budget's reference register
        set start [get_property $end startpoint]
        set start_name [get_full_name $start]
        set start_kind [pin_kind $start]
        set start_clock none
        if {[llength [get_property $end startpoint_clock]]} {
            set start_clock [get_name [get_property $end startpoint_clock]]
        }
        if {$start_kind eq "port"} {
            set launch_pin [expr {[dict exists $references $start_clock] ? [dict get $references $start_clock] : ""}]
        } else {
            set clock_pin [clock_pin_of $start]
            set launch_pin [expr {$clock_pin eq "" ? "" : [get_full_name $clock_pin]}]
        }
        set launch ""
        set launch_late ""
        if {$launch_pin ne ""} {
            set launch [get_property [get_pins $launch_pin] arrival_min_rise]
            set launch_late [get_property [get_pins $launch_pin] arrival_max_rise]
        }
        if {$start_kind eq "partition" && $launch ne ""} {
            set launch [expr {$launch + $partition_latency}]
            set launch_late [expr {$launch_late + $partition_latency}]
        }

        # capture: the checked register's clock pin, the partition's clock pin or the reference register
        set end_pin [get_property $end endpoint]
        set end_name [get_full_name $end_pin]
        set end_kind [pin_kind $end_pin]
        set end_clock none
        if {[llength [get_property $end endpoint_clock]]} {
            set end_clock [get_name [get_property $end endpoint_clock]]
        }
        if {$end_kind eq "port"} {
            set capture_pin [expr {[dict exists $references $end_clock] ? [dict get $references $end_clock] : ""}]
        } else {
            set capture_pin [get_full_name [get_property $end endpoint_clock_pin]]
        }
        set capture [expr {[$end target_clk_arrival] * 1e12}]
        if {$end_kind eq "partition"} {
            set capture [expr {$capture + $partition_latency}]
        }
        set crpr [expr {[$end check_crpr] * 1e12}]

        set launch_group [expr {$launch_pin eq "" ? "none" : [clock_group [iterm_of $launch_pin]]}]
        set capture_group [expr {$capture_pin eq "" ? "none" : [clock_group [iterm_of $capture_pin]]}]
        if {$start_kind eq "partition"} {
            set launch_group [[[iterm_of $start_name] getInst] getName]
        }
        if {$end_kind eq "partition"} {
            set capture_group [[[iterm_of $end_name] getInst] getName]
        }
        set launch [expr {$launch eq "" ? "none" : [format %.1f $launch]}]
        set launch_late [expr {$launch_late eq "" ? "none" : [format %.1f $launch_late]}]
        puts $out [join [list PATH $head [ps [$end slack]] [format %.1f $chain_delay] $on_path \
            [format %.1f $hold_delay] $hold_count [llength $ends] \
            $start_kind $start_name $start_clock $launch_pin $launch_group $launch $launch_late \
            $end_kind $end_name $end_clock $capture_pin $capture_group [format %.1f $capture] [format %.1f $crpr] \
            [ps [$end margin]]] "\t"]
        incr paths
    }
}

# the groups' own arrivals, late and rising, for the record
set arrivals [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inst [[iterm_of $name] getInst]
    set group [clock_group [iterm_of $name]]
    if {[is_partition $inst]} {
        set group [$inst getName]
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        incr unclocked
        continue
    }
    if {[is_partition $inst]} {
        set arrival [expr {$arrival + $partition_latency}]
    }
    dict lappend arrivals $group $arrival
}
dict for {group values} $arrivals {
    puts $out [format "GROUP\t%s\t%d\t%.1f\t%.1f\t%.1f" $group [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
close $out
report_worst_slack -min -digits 1
puts "CHECK chains [expr {[llength $chains] / 2}]"
puts "CHECK buffers [dict size $buffers]"
puts "CHECK paths $paths"
puts "CHECK untimed $untimed"
puts "CHECK unclocked $unclocked"
