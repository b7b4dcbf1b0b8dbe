source flow/common.tcl
source flow/engine/settings.tcl

load_stage 6_place
set_routing_layers -signal $routing_layers

# memory clock pins
# the tree builder would give the memories a macro tree of their own, clocked well apart from the flops; they
# leave the clock net while the tree is built and then get a buffer of their own beside the pin, driven from
# the net above the nearest leaf buffer, so that they are clocked with the flops around them
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [macros] {
    set pin [$inst findITerm clk]
    lappend memory_clocks $pin [$pin getNet]
    $pin disconnect
}

set tree_options {}
run_hook tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options

proc clock_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# leaf buffers: the buffers that drive scan flops' clock pins
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        dict set leaves [$driver getInst] 1
    }
}
set halo [expr {round($macro_halo * [$block getDefUnits])}]
set count 0
foreach {pin root} $memory_clocks {
    set memory [$pin getInst]
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 1e30
    foreach leaf [dict keys $leaves] {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        set parent [[$leaf findITerm A] getNet]
        if {$distance < $best_distance && [clock_root $parent] eq $root} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf of [$root getName] for [$memory getName]"
    }
    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_memory_$count"]
    set net [odb::dbNet_create $block "clknet_memory_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set box [$memory getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set bx [expr {[$box xMin] - $halo - [[$best getMaster] getWidth] - 200}]
    } else {
        set bx [expr {[$box xMax] + $halo + 200}]
    }
    $buffer setLocation $bx [expr {min($y, [[$block getCoreArea] yMax] - [[$best getMaster] getHeight])}]
    $buffer setPlacementStatus PLACED
    puts "cts: [$memory getName] clock from [$parent getName] through [$buffer getName]"
    incr count
}
global_connect
detailed_placement

# timing with the tree, and the port budgets taken against its mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# each memory's own clock buffer takes the size whose arrival at the memory's pin comes nearest the flops' mean
# arrival, since a memory is read and written by flops all over the partition
proc mean_flop_arrival {} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}
set aim [mean_flop_arrival]
foreach {pin root} $memory_clocks {
    set memory [[$pin getInst] getName]
    set buffer [[[$pin getNet] getFirstOutput] getInst]
    set best ""
    set best_error 1e30
    foreach master $clock_buffers {
        replace_cell [get_cells [$buffer getName]] [get_lib_cells */$master]
        estimate_parasitics -placement
        set arrival [get_property [get_pins $memory/clk] arrival_max_rise]
        if {abs($arrival - $aim) < $best_error} {
            set best $master
            set best_error [expr {abs($arrival - $aim)}]
            set best_arrival $arrival
        }
    }
    replace_cell [get_cells [$buffer getName]] [get_lib_cells */$best]
    puts [format "cts: %s clocked at %.1f ps through %s, flops' mean %.1f ps" $memory $best_arrival $best $aim]
}
detailed_placement
estimate_parasitics -placement
# hold is padded on the wires of global routing and again on the routed, extracted partition (route and ECO
# stages): padded here on placement estimates, 3,543 of the final 7,160 hold buffers had been needed (e7)
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement
estimate_parasitics -placement

global_connect
check_supplies
check_constrained
report_clock_skew > $build/reports/7_cts.skew.rpt
report_stage 7_cts
save_stage 7_cts
