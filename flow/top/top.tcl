# the eight partitions, in engine order
proc partitions {} {
    set found {}
    for {set engine 0} {$engine < 8} {incr engine} {
        set inst [[ord::get_db_block] findInst u_engine$engine]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
            error "no partition u_engine$engine"
        }
        lappend found $inst
    }
    return $found
}

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

# partitions fixed, in R0, inside the core, on their grid, apart from each other
proc check_partitions {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [partitions] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$inst getOrient] ne "R0"} {
            lappend faults "$name stands in [$inst getOrient]"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        lassign [$inst getOrigin] x y
        foreach {value grid} [list $x $::partition_grid_x $y $::partition_grid_y] {
            set steps [expr {[microns $value] / $grid}]
            if {abs($steps - round($steps)) > 1e-6} {
                lappend faults "$name is off the partition grid"
            }
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} {
        error "illegal partitions: [join $faults {; }]"
    }
}

# edges of the two rows of partitions, in microns
proc partition_rows {} {
    set south [[[ord::get_db_block] findInst u_engine4] getBBox]
    set north [[[ord::get_db_block] findInst u_engine0] getBBox]
    dict create south_bottom [microns [$south yMin]] south_top [microns [$south yMax]] \
        north_bottom [microns [$north yMin]] north_top [microns [$north yMax]]
}

# first stages of the top's synchronizers, which no chain may end on; the top names its synchronizers
# u_<what>_sync, and names keep the netlist's escaped brackets
proc scan_synchronizer_heads {} {
    set heads {}
    foreach inst [scan_flops] {
        if {[regexp {_sync[./]stage(_reg)?\\?\[0\\?\]} [$inst getName]]} {
            lappend heads $inst
        }
    }
    if {[llength $heads] != 5} {
        error "scan: [llength $heads] synchronizer first stages found, 5 expected"
    }
    return $heads
}

# the broadcasts that reach the two partitions of a column: nets of one driver and two partition pins of the same
# column, on the partitions' north or south edges
proc column_nets {} {
    set block [ord::get_db_block]
    set found {}
    foreach net [$block getNets] {
        if {[llength [$net getITerms]] != 3 || [llength [$net getBTerms]]} {
            continue
        }
        set pins {}
        set driver NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[[$inst getMaster] isBlock]} {
                regexp {u_engine([0-7])} [$inst getName] -> engine
                lappend pins $engine $iterm
            }
        }
        if {[llength $pins] != 4 || [lindex $pins 0] % 4 != [lindex $pins 2] % 4 || $driver eq "NULL"
            || [[$driver getMaster] isBlock]} {
            continue
        }
        # the edge of the pin tells the strip that drives it
        set pin [lindex $pins 1]
        set box [[$pin getInst] getBBox]
        lassign [$pin getAvgXY] found_xy x y
        set to_north [expr {abs($y - [$box yMax])}]
        set to_south [expr {abs($y - [$box yMin])}]
        if {min($to_north, $to_south) > [$block getDefUnits]} {
            continue
        }
        set north [expr {$to_north < $to_south}]
        set near [lindex $pins [expr {([lindex $pins 0] < 4) == $north ? 1 : 3}]]
        lappend found $net $driver $near $north
    }
    return $found
}

# the column broadcasts cross the near partition to the far one, where no buffer can stand; those nets stay single
# unbuffered wires, and the cell that drives each one, the buffers and inverters before it and the column register
# that feeds them are put at the near partition's pin, since placement alone may leave them far along the strip
proc hold_column_nets {} {
    set block [ord::get_db_block]
    set inset [expr {round(1.0 * [$block getDefUnits])}]
    set ::column_drivers {}
    set held 0
    foreach {net driver near north} [column_nets] {
        $net setDoNotTouch 1
        incr held
        set chain [list $driver]
        set source $driver
        while {[regexp {^(BUF|INV)} [[$source getMaster] getName]] && [llength $chain] < 12} {
            set input NULL
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set input [[$iterm getNet] getFirstOutput]
                }
            }
            if {$input eq "NULL"} {
                break
            }
            set source [$input getInst]
            if {[[$source getMaster] isBlock]} {
                break
            }
            # a cell that is neither a buffer nor a column register stays where placement put it
            if {[regexp {^(BUF|INV)} [[$source getMaster] getName]] || [regexp {\.column\\?\[} [$source getName]]} {
                lappend chain $source
            } else {
                break
            }
        }
        set box [[$near getInst] getBBox]
        lassign [$near getAvgXY] found x y
        set y [expr {$north ? [$box yMax] + $inset : [$box yMin] - $inset - [[$driver getMaster] getHeight]}]
        foreach inst $chain {
            $inst setLocation $x $y
        }
        lappend ::column_drivers $driver $near $north $x
    }
    puts "column nets held unbuffered: $held"
}

# the drivers of the held column nets get fixed sites in a band of rows along their near partition's edge, each as
# close to its pin's x as the band allows: the legalizer alone spread dense runs of them 20 to 45 um along the
# strip, and that run on the lower layers took the far pins over their slew limit (t2)
proc place_column_drivers {band_rows} {
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set site_width [[lindex [$block getRows] 0] getSpacing]
    set gap [expr {round($::partition_halo * $units)}]

    # the fixed cells in the rows, by row origin
    set fixed [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            continue
        }
        set box [$inst getBBox]
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }

    set groups [dict create]
    foreach {driver near north x} $::column_drivers {
        dict lappend groups [list [[$near getInst] getName] $north] [list $x $driver]
    }
    set worst 0.0
    set placed 0
    dict for {key members} $groups {
        lassign $key name north
        set box [[$block findInst $name] getBBox]
        # the band: the first rows beyond the halo, nearest first
        set band {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMax] < [$box xMin] || [$row_box xMin] > [$box xMax]} {
                continue
            }
            if {$north && [$row_box yMin] >= [$box yMax] + $gap} {
                lappend band [list [$row_box yMin] $row]
            } elseif {!$north && [$row_box yMax] <= [$box yMin] - $gap} {
                lappend band [list [expr {-[$row_box yMin]}] $row]
            }
        }
        set band [lrange [lsort -integer -index 0 $band] 0 [expr {$band_rows - 1}]]
        if {[llength $band] < $band_rows} {
            error "column drivers: [llength $band] rows beside $name"
        }
        # occupied spans of each row, kept sorted
        set taken [dict create]
        foreach entry $band {
            set row [lindex $entry 1]
            set y [[$row getBBox] yMin]
            dict set taken $y [lsort -integer -index 0 [expr {[dict exists $fixed $y] ? [dict get $fixed $y] : {}}]]
        }
        foreach member [lsort -integer -index 0 $members] {
            lassign $member pin_x driver
            set width [[$driver getMaster] getWidth]
            set best ""
            foreach entry $band {
                set row [lindex $entry 1]
                set row_box [$row getBBox]
                set y [$row_box yMin]
                set origin [$row_box xMin]
                set want [expr {$origin + round(double($pin_x - $width / 2 - $origin) / $site_width) * $site_width}]
                # the free gaps of the row, and the place in each nearest the wanted one
                set start [$row_box xMin]
                foreach span [concat [dict get $taken $y] [list [list [$row_box xMax] [$row_box xMax]]]] {
                    lassign $span from to
                    if {$from - $start >= $width} {
                        set place [expr {min(max($want, $start), $from - $width)}]
                        set place [expr {$origin + (($place - $origin) / $site_width) * $site_width}]
                        if {$place < $start} {
                            set place [expr {$place + $site_width}]
                        }
                        if {$place + $width <= $from} {
                            set cost [expr {abs($place - $want)}]
                            if {$best eq "" || $cost < [lindex $best 0]} {
                                set best [list $cost $place $row]
                            }
                        }
                    }
                    set start [expr {max($start, $to)}]
                }
            }
            if {$best eq ""} {
                error "column drivers: no room beside $name for [$driver getName]"
            }
            lassign $best cost place row
            set y [[$row getBBox] yMin]
            $driver setOrient [$row getOrient]
            $driver setLocation $place $y
            $driver setPlacementStatus FIRM
            $driver setDoNotTouch 1
            dict set taken $y [lsort -integer -index 0 [concat [dict get $taken $y] [list [list $place [expr {$place + $width}]]]]]
            set worst [expr {max($worst, double($cost) / $units)}]
            incr placed
        }
    }
    puts [format "column drivers placed: %d, furthest %.2f um from its pin" $placed $worst]
}

# ports that buffer_ports leaves: the clock inputs, and the inputs that the constraints hold constant; each gets a
# buffer of its own at its pin
proc buffer_remaining_ports {clock_master master} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set inset [expr {round(2.0 * [$block getDefUnits])}]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} {
            continue
        }
        set loads [$net getITerms]
        if {![llength $loads]} {
            continue
        }
        set buffered 1
        foreach iterm $loads {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]] || [llength $loads] > 1} {
                set buffered 0
            }
        }
        if {$buffered} {
            continue
        }
        set name [$bterm getName]
        set clock [expr {$name in {core_clk fab_clk scan_clk}}]
        set cell [[ord::get_db] findMaster [expr {$clock ? $clock_master : $master}]]
        set buffer [odb::dbInst_create $block $cell port_buffer_$name]
        set inner [odb::dbNet_create $block port_net_$name]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
        if {$clock} {
            $inner setSigType CLOCK
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
    }
    puts "ports buffered by hand: $added"
}

# the RTL reads only the low bits of qm_req_data and ahb_haddr and leaves hburst, hprot and htrans[0] open;
# once the port delays follow the tree those inputs drive nothing and show as unconstrained endpoints, and are
# left out of the check, which must still find every other endpoint constrained
proc check_top_constrained {} {
    set unused {}
    foreach port [all_inputs] {
        set net [[ord::get_db_block] findNet [get_full_name $port]]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
            lappend unused [get_full_name $port]
        }
    }
    sta::with_output_to_variable report \
        {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
    set lines {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s*$|^\[(INFO|WARNING) [A-Z]+-[0-9]+\]|^Warning: There are [0-9]+ unconstrained endpoints} $line]} {
            continue
        }
        if {[string trim $line] in $unused} {
            continue
        }
        lappend lines $line
    }
    if {[llength $lines]} {
        puts [join [lrange $lines 0 40] "\n"]
        error "unconstrained or unclocked timing paths"
    }
    puts "constrained: every endpoint but [llength $unused] unread inputs"
}

# the clock muxes stand at the entries of their functional clocks, so that each tree starts at its pin
proc place_clock_muxes {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set inset [expr {round(2.0 * [$block getDefUnits])}]
    foreach {port mux} {core_clk u_core_clock_mux fab_clk u_fab_clock_mux} {
        set pin [lindex [[$block findBTerm $port] getBPins] 0]
        set box [$pin getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
        foreach inst [$block getInsts] {
            if {[string match "$mux.*" [$inst getName]]} {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
        }
    }
}

# each column's registers stand in the strip right above (transport side) or below (queue-manager side) their
# column, so that the beat and dispatch spines take the run along the strip and the broadcasts drop straight
# onto the two partitions; placement alone draws them towards the middle of the die, and the placer's regions
# left cells over the partitions, so they are moved across after global placement and legalized with the rest
proc pull_columns {} {
    set block [ord::get_db_block]
    set inset [expr {round(2.0 * [$block getDefUnits])}]
    set moved 0
    foreach inst [$block getInsts] {
        if {![regexp {^u_(response_router|lookup_dispatch|completion_merge)\.column\\?\[([0-3])\\?\]\.} [$inst getName] -> unit column]} {
            continue
        }
        set engine [expr {$unit eq "response_router" ? $column : $column + 4}]
        set box [[$block findInst u_engine$engine] getBBox]
        lassign [$inst getLocation] x y
        set x [expr {min(max($x, [$box xMin] + $inset), [$box xMax] - $inset)}]
        if {$unit eq "response_router"} {
            set y [expr {max($y, [$box yMax] + $inset)}]
        } else {
            set y [expr {min($y, [$box yMin] - $inset)}]
        }
        $inst setLocation $x $y
        incr moved
    }
    puts "column registers pulled to their columns: $moved"
}

# a net between one partition and cells in the strip beyond the other row crosses the near partition, where no
# buffer can stand; a buffer is put at the strip's edge, at the partition pin's x, and the run from it across
# the near partition to the pin stays a single unbuffered wire, so that repair buffers only the part in the strip
proc bridge_crossings {master} {
    set block [ord::get_db_block]
    set gap [expr {round(1.0 * [$block getDefUnits])}]
    set buffer_master [[ord::get_db] findMaster $master]
    set south_top [[[$block findInst u_engine4] getBBox] yMax]
    set north_bottom [[[$block findInst u_engine0] getBBox] yMin]
    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
            continue
        }
        set partition_pins {}
        set cell_pins {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend partition_pins $iterm
            } else {
                lappend cell_pins $iterm
            }
        }
        if {[llength $partition_pins] == 1 && [llength $cell_pins]} {
            lappend candidates $net [lindex $partition_pins 0] $cell_pins
        }
    }
    set bridged 0
    foreach {net pin cell_pins} $candidates {
        regexp {u_engine([0-7])} [[$pin getInst] getName] -> engine
        set total 0
        foreach iterm $cell_pins {
            incr total [lindex [[$iterm getInst] getLocation] 1]
        }
        set y [expr {$total / [llength $cell_pins]}]
        if {!($engine >= 4 && $y > $north_bottom) && !($engine < 4 && $y < $south_top)} {
            continue
        }
        set near [[$block findInst u_engine[expr {($engine + 4) % 8}]] getBBox]
        lassign [$pin getAvgXY] found x
        set y [expr {$engine >= 4 ? [$near yMax] + $gap : [$near yMin] - $gap - [$buffer_master getHeight]}]
        set buffer [odb::dbInst_create $block $buffer_master bridge_$bridged]
        set run [odb::dbNet_create $block bridge_net_$bridged]
        if {[$pin isOutputSignal]} {
            foreach iterm $cell_pins {
                $iterm disconnect
                $iterm connect $run
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $run
            $net setDoNotTouch 1
        } else {
            $pin disconnect
            $pin connect $run
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $run
            $run setDoNotTouch 1
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        incr bridged
    }
    puts "crossings bridged: $bridged"
}

# flops of the fab_clk domain, found by the clock mux that drives their clock pins
proc fab_domain_flops {} {
    set block [ord::get_db_block]
    set fab_net [[[$block findInst u_fab_clock_mux.u_mux] findITerm Y] getNet]
    set found {}
    foreach inst [scan_flops] {
        if {[[$inst findITerm CLK] getNet] eq $fab_net} {
            lappend found $inst
        }
    }
    return $found
}

# the top's two chains: chain 0 holds core_clk flops only, chain 1 the rest of them and then every fab_clk flop,
# so that its one link between the domains runs from core to fab; in shift both trees run from scan_clk and the
# core tree is the later one, so that link launches late and captures early and is the one that needs hold
# repair. Each chain is in serpentine order by location, and chain 1 is walked back towards the south-west
# corner, where the bus slave stands
proc top_scan_stitch {in_prefix out_prefix buffer_master} {
    set block [ord::get_db_block]
    set library [ord::get_db]
    set fab [fab_domain_flops]
    set core {}
    foreach inst [scan_flops] {
        if {$inst ni $fab} {
            lappend core $inst
        }
    }
    if {[llength $fab] == 0 || [llength $core] < 2} {
        error "scan: [llength $core] core_clk and [llength $fab] fab_clk flops"
    }
    set ordered_core [serpentine $core]
    set ordered_fab [serpentine $fab]

    # no chain ends on a synchronizer's first stage
    set heads [scan_synchronizer_heads]
    set fab_tail {}
    set fab_front {}
    foreach inst $ordered_fab {
        if {$inst in $heads} {
            lappend fab_front $inst
        } else {
            lappend fab_tail $inst
        }
    }
    set ordered_fab [concat $fab_front $fab_tail]

    set per_chain [expr {int(ceil(([llength $core] + [llength $fab]) / 2.0))}]
    set split [expr {$per_chain - [llength $fab]}]
    set chains [list [lrange $ordered_core $split end] \
        [concat [lreverse [lrange $ordered_core 0 [expr {$split - 1}]]] $ordered_fab]]
    set first [lindex $chains 0]
    while {[lindex $first end] in $heads} {
        set first [linsert [lrange $first 0 end-1] 0 [lindex $first end]]
    }
    lset chains 0 $first

    for {set chain 0} {$chain < 2} {incr chain} {
        set members [lindex $chains $chain]
        set in_net [[$block findBTerm "${in_prefix}\[$chain\]"] getNet]
        set out_term [$block findBTerm "${out_prefix}\[$chain\]"]
        set previous $in_net
        foreach inst $members {
            set pin [$inst findITerm SI]
            $pin disconnect
            $pin connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
                [$inst findITerm QN] connect $previous
            }
        }

        # the port's constant driver goes
        set out_net [$out_term getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                set used 0
                foreach other [$driver getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                        set used 1
                    }
                }
                if {!$used && [string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
        }
        set buffer [odb::dbInst_create $block [$library findMaster $buffer_master] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        lassign [[lindex $members end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set crossings 0
        for {set index 1} {$index < [llength $members]} {incr index} {
            if {([lindex $members $index] in $fab) != ([lindex $members [expr {$index - 1}]] in $fab)} {
                incr crossings
            }
        }
        puts "scan: chain $chain, [llength $members] flops, $crossings links between clock domains"
    }
}

# flops in serpentine order over horizontal bands of the core
proc serpentine {flops} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set bands [expr {max(1, int(sqrt([llength $flops] / 40.0)))}]
    set band_height [expr {double([$core dy]) / $bands}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {min($bands - 1, max(0, int(($y - [$core yMin]) / $band_height)))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] { lindex $item 3 }
}

# the core_clk trunk, by the floorplan: two trunk buffers at the pin drive the trunk west and east along the north
# strip to one branch buffer a column, over the channel beside it. A branch drives a buffer for the north
# partition's clock pin, a drop buffer in the row channel for the south partition's clock pin, and a feeder in
# each strip for the column's registers and one for its clock gates. The tree builder builds only below the
# register feeders and the gates, and both are delayed later to the partitions' latency
proc build_clock_trunk {masters} {
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set root_net [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet]
    set rows [partition_rows]
    set middle [expr {([dict get $rows south_top] + [dict get $rows north_bottom]) / 2.0 * $units}]

    # sinks by column and strip, clock gates apart
    set registers [dict create]
    set gates [dict create]
    set partition_pins [dict create]
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            regexp {u_engine([0-7])} [$inst getName] -> engine
            dict set partition_pins $engine $iterm
            continue
        }
        lassign [$inst getLocation] x y
        set column 0
        set nearest inf
        for {set index 0} {$index < 4} {incr index} {
            set box [[$block findInst u_engine$index] getBBox]
            set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2.0)}]
            if {$distance < $nearest} {
                set nearest $distance
                set column $index
            }
        }
        set key [list $column [expr {$y > $middle ? "north" : "south"}]]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            dict lappend gates $key $iterm
        } else {
            dict lappend registers $key $iterm
        }
    }
    if {[dict size $partition_pins] != 8} {
        error "clock trunk: [dict size $partition_pins] partition clock pins on [$root_net getName]"
    }
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
        }
    }

    # places, in microns
    set north_y [expr {[dict get $rows north_top] + 2.0}]
    set drop_y [expr {([dict get $rows south_top] + [dict get $rows north_bottom]) / 2.0 - 0.5}]
    set south_y [expr {[dict get $rows south_bottom] - 3.0}]
    set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
    set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
    set root_y [expr {[microns [[$block getCoreArea] yMax]] - 4.0}]

    set trunk_nets [list $root_net]
    set tap_nets {}
    set balanced {}
    set gated {}
    foreach {side offset} {west -1.0 east 1.0} {
        set trunk [clock_cell [dict get $masters trunk] clock_trunk_$side [expr {$root_x + $offset}] $root_y]
        [$trunk findITerm A] connect $root_net
        lappend trunk_nets [clock_net $trunk clock_trunk_$side]
    }
    for {set column 0} {$column < 4} {incr column} {
        # columns 0 and 1 drop down the channel between them, as do 2 and 3; each branch stands just off the
        # channel's axis, on its column's side
        set pair [expr {$column - $column % 2}]
        set west [[$block findInst u_engine$pair] getBBox]
        set east [[$block findInst u_engine[expr {$pair + 1}]] getBBox]
        set channel [expr {([$west xMax] + [$east xMin]) / 2.0 / $units + ($column % 2 ? 2.0 : -2.0)}]

        # the branch stands level with the trunk, so that the trunk runs straight along the north edge: with the
        # branch at the strip, the router was free to turn down early and ran the east trunk through the strip's
        # signals, 41.5 fF against 24 fF (t36)
        set branch [clock_cell [dict get $masters branch] clock_branch_$column $channel $root_y]
        [$branch findITerm A] connect [lindex $trunk_nets [expr {$column < 2 ? 1 : 2}]]
        set branch_net [clock_net $branch clock_branch_$column]
        lappend trunk_nets $branch_net

        # the partitions' clock pins, the north one from the strip and the south one from the row channel, each
        # from a buffer at the channel so that the two see runs of the same length
        foreach {engine name y} [list $column pin $north_y [expr {$column + 4}] drop $drop_y] {
            set buffer [clock_cell [dict get $masters $name] clock_${name}_$column $channel $y]
            [$buffer findITerm A] connect $branch_net
            set net [clock_net $buffer clock_${name}_$column]
            [dict get $partition_pins $engine] connect $net
            lappend trunk_nets $net
        }

        # feeders for each strip, the south ones beside the drop: one for the registers, below which the tree
        # builder builds, and one for the clock gates, which it drives directly, since the builder would put
        # them deep in the register tree and clock their registers late
        foreach {strip feeder_y} [list north $north_y south $drop_y] {
            set key [list $column $strip]
            if {[dict exists $registers $key]} {
                set feeder [clock_cell [dict get $masters feeder] clock_feed_${column}_$strip $channel $feeder_y]
                [$feeder findITerm A] connect $branch_net
                set feed_net [clock_net $feeder clock_feed_${column}_$strip]
                lappend tap_nets $feed_net
                foreach iterm [dict get $registers $key] {
                    $iterm connect $feed_net
                }
                lappend balanced $feeder A
            }
            if {[dict exists $gates $key]} {
                set feeder [clock_cell [dict get $masters feeder] clock_gates_${column}_$strip $channel $feeder_y]
                [$feeder findITerm A] connect $branch_net
                set gate_net [clock_net $feeder clock_gates_${column}_$strip]
                lappend trunk_nets $gate_net
                foreach iterm [dict get $gates $key] {
                    $iterm connect $gate_net
                    lappend gated [$iterm getInst] CLK
                }
            }
        }
    }
    # the clock gates are balanced after the feeders
    lappend balanced {*}$gated
    puts "clock trunk: [llength $trunk_nets] trunk and branch nets, [llength $tap_nets] feeders, [expr {[llength $gated] / 2}] clock gates"
    return [list $trunk_nets $tap_nets $balanced]
}

# each clock gate beside its registers, before the trunk takes its sinks: the placer had left the gate of lookup dispatch
# column 2 up to 170 um from its registers, and the tree below it took 185 ps (t16). The gate goes to the mean place of
# its registers, clear of the partitions.
proc place_clock_gates {} {
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set margin 1.0
    set boxes {}
    foreach inst [partitions] {
        set box [$inst getBBox]
        lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set sinks {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match SDF* $master] && ![string match DFF* $master]} {
                error "clock gate [$inst getName] drives [[$iterm getInst] getName] ($master) before the tree"
            }
            lappend sinks [$iterm getInst]
        }
        if {![llength $sinks]} {
            continue
        }
        set gx 0.0
        set gy 0.0
        foreach sink $sinks {
            lassign [$sink getLocation] x y
            set gx [expr {$gx + [microns $x] / [llength $sinks]}]
            set gy [expr {$gy + [microns $y] / [llength $sinks]}]
        }
        lassign [clear_of_partitions $gx $gy $boxes $margin] gx gy
        lassign [$inst getLocation] ox oy
        $inst setLocation [expr {round($gx * $units)}] [expr {round($gy * $units)}]
        puts [format "clock gate: %s moved %.0f um to %.1f %.1f, %d registers" [$inst getName] \
            [expr {abs($gx - [microns $ox]) + abs($gy - [microns $oy])}] $gx $gy [llength $sinks]]
    }
}

# a place outside every partition: a point inside one, or within the margin of it, moves to its nearest edge
proc clear_of_partitions {x y boxes margin} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x > $bx1 - $margin && $x < $bx2 + $margin && $y > $by1 - $margin && $y < $by2 + $margin} {
            set shortest inf
            foreach {dx dy} [list [expr {$bx1 - $margin - $x}] 0 [expr {$bx2 + $margin - $x}] 0 \
                0 [expr {$by1 - $margin - $y}] 0 [expr {$by2 + $margin - $y}]] {
                if {abs($dx) + abs($dy) < $shortest} {
                    set shortest [expr {abs($dx) + abs($dy)}]
                    set shift [list $dx $dy]
                }
            }
            set x [expr {$x + [lindex $shift 0]}]
            set y [expr {$y + [lindex $shift 1]}]
        }
    }
    list $x $y
}

# the run from each gates' feeder to its clock gates, through placed stages of the feeder's cell: a plain run of up
# to 340 um from the feeder in the channel came out 80 to 90 ps later on routed wires than on the tree stage's
# estimate (root table, release 1.1), and such a gate's registers stayed late with one delay stage left. Gates of a
# feeder that stand within a cluster distance of each other share a run. The run goes along the feeder's channel or
# strip to a column channel (or straight, where no partition stands in the way), along it to the gates' height, and
# across to them; stages stand at even steps along it, the last one beside the gates, so that no wire between them is
# longer than the step limit and the gates' fanout stays short: with the last stage a step away, its wire to the
# gates' eight delay stages came out at 146 um and 138 ps of slew (t16). A stage that would fall inside a partition
# moves to its edge. Returns the nets of the runs.
proc build_gate_runs {master max_step cluster} {
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set margin 1.0
    set boxes {}
    foreach inst [partitions] {
        set box [$inst getBBox]
        lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    # column channels: the gaps between neighbouring partitions of a row, and the core's edges beyond the outer ones
    set core [$block getCoreArea]
    set edges [lsort -real [concat [microns [$core xMin]] [microns [$core xMax]] \
        {*}[lmap box [lrange $boxes 0 3] {list [lindex $box 0] [lindex $box 2]}]]]
    set channels {}
    foreach {left right} $edges {
        lappend channels [expr {($left + $right) / 2.0}]
    }

    set nets {}
    set stages 0
    foreach feeder [$block getInsts] {
        set feeder_name [$feeder getName]
        if {![string match clock_gates_* $feeder_name]} {
            continue
        }
        set feed_net [[$feeder findITerm Y] getNet]
        lassign [$feeder getLocation] fx fy
        set fx [microns $fx]
        set fy [microns $fy]
        # clusters of gates, each the first gate not yet taken and those near it
        set left {}
        foreach iterm [$feed_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend left $iterm
            }
        }
        set index 0
        while {[llength $left]} {
            lassign [[[lindex $left 0] getInst] getLocation] x0 y0
            set members {}
            set rest {}
            foreach iterm $left {
                lassign [[$iterm getInst] getLocation] x y
                if {abs([microns [expr {$x - $x0}]]) <= $cluster && abs([microns [expr {$y - $y0}]]) <= $cluster} {
                    lappend members $iterm
                } else {
                    lappend rest $iterm
                }
            }
            set left $rest
            set gx 0.0
            set gy 0.0
            foreach iterm $members {
                lassign [[$iterm getInst] getLocation] x y
                set gx [expr {$gx + [microns $x] / [llength $members]}]
                set gy [expr {$gy + [microns $y] / [llength $members]}]
            }
            # the shortest way whose legs all stay clear of the partitions, else the shortest
            set ways [list [list $fx $fy $gx $fy $gx $gy]]
            foreach channel $channels {
                lappend ways [list $fx $fy $channel $fy $channel $gy $gx $gy]
            }
            set best ""
            set best_length inf
            set best_clear 0
            foreach way $ways {
                set length 0.0
                set clear 1
                for {set at 0} {$at + 3 < [llength $way]} {incr at 2} {
                    lassign [lrange $way $at [expr {$at + 3}]] x1 y1 x2 y2
                    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
                    foreach box $boxes {
                        lassign $box bx1 by1 bx2 by2
                        if {min($x1, $x2) < $bx2 + $margin && max($x1, $x2) > $bx1 - $margin
                            && min($y1, $y2) < $by2 + $margin && max($y1, $y2) > $by1 - $margin} {
                            set clear 0
                        }
                    }
                }
                if {($clear && !$best_clear) || ($clear == $best_clear && $length < $best_length)} {
                    set best $way
                    set best_length $length
                    set best_clear $clear
                }
            }
            set steps [expr {int(ceil($best_length / $max_step))}]
            set net $feed_net
            set name [string map {clock_gates_ clock_run_} $feeder_name]_$index
            for {set step 1} {$steps > 1 && $step <= $steps} {incr step} {
                # the point at this share of the way's length
                set want [expr {$best_length * $step / $steps}]
                set walked 0.0
                for {set at 0} {$at + 3 < [llength $best]} {incr at 2} {
                    lassign [lrange $best $at [expr {$at + 3}]] x1 y1 x2 y2
                    set leg [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
                    if {$walked + $leg >= $want || $at + 5 >= [llength $best]} {
                        set share [expr {$leg > 0 ? min(1.0, ($want - $walked) / $leg) : 0.0}]
                        set x [expr {$x1 + ($x2 - $x1) * $share}]
                        set y [expr {$y1 + ($y2 - $y1) * $share}]
                        break
                    }
                    set walked [expr {$walked + $leg}]
                }
                lassign [clear_of_partitions $x $y $boxes $margin] x y
                set stage [clock_cell $master ${name}_$step $x $y]
                [$stage findITerm A] connect $net
                set net [clock_net $stage ${name}_$step]
                lappend nets $net
                incr stages
            }
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $net
            }
            puts [format "clock gate run: %s, %d gates at %.1f %.1f, %.0f um, %d stages" $name [llength $members] \
                $gx $gy $best_length [expr {$steps > 1 ? $steps : 0}]]
            incr index
        }
    }
    puts "clock gate runs: [llength $nets] nets, $stages stages"
    return $nets
}

proc clock_cell {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set units [$block getDefUnits]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {driver name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    [$driver findITerm Y] connect $net
    $net setSigType CLOCK
    return $net
}

# the partition's clock latency from its timing view, earliest and latest register, rising, at a clock pin slew
proc partition_clock_latency {slew} {
    set view ""
    foreach lib $::env(LIB_FILES) {
        if {[string match *btree_engine*.lib $lib]} {
            set view $lib
        }
    }
    if {$view eq ""} {
        error "no timing view of btree_engine among the slow libraries"
    }
    set handle [open $view]
    set text [read $handle]
    close $handle
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
        error "$view: no clk pin"
    }
    set latency {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
        if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
            error "$view: no ${kind}_clock_tree_path on clk"
        }
        if {![regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
            error "$view: no index of $template"
        }
        lappend latency [interpolate [split $index ,] [split $values ,] $slew]
    }
    return $latency
}

proc interpolate {xs ys x} {
    if {$x <= [lindex $xs 0]} {
        return [lindex $ys 0]
    }
    for {set index 1} {$index < [llength $xs]} {incr index} {
        set x1 [lindex $xs $index]
        if {$x <= $x1 || $index == [llength $xs] - 1} {
            set x0 [lindex $xs [expr {$index - 1}]]
            set y0 [lindex $ys [expr {$index - 1}]]
            set y1 [lindex $ys $index]
            return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
        }
    }
}

# register clock pins behind a tap or gate, through the tree below it
proc tap_registers {inst} {
    set pins {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            set master [[$sink getMaster] getName]
            if {[string match SDF* $master] || [string match DFF* $master]} {
                lappend pins "[$sink getName]/[[$iterm getMTerm] getName]"
            } elseif {[regexp {^(BUF|INV)} $master]} {
                lappend nets [[$sink findITerm Y] getNet]
            }
        }
    }
    return $pins
}

proc arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc spread {pins} {
    set times [lmap pin $pins {arrival $pin}]
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# the top's registers are clocked at the partitions' pins plus the middle of their own latency; each tap and clock
# gate is delayed by a chain of buffers to that time, since the partitions' pins are reached first
proc balance_taps {balanced stage_master pin_stage_delay} {
    set pin_arrivals {}
    set pin_slews {}
    for {set engine 0} {$engine < 8} {incr engine} {
        set pin [get_pins u_engine$engine/clk]
        lappend pin_arrivals [get_property $pin arrival_max_rise]
        lappend pin_slews [get_property $pin slew_max_rise]
    }
    # the north partitions' pins wait for the south ones, whose drop runs down the channel first
    set north [expr {[tcl::mathop::+ {*}[lrange $pin_arrivals 0 3]] / 4.0}]
    set south [expr {[tcl::mathop::+ {*}[lrange $pin_arrivals 4 7]] / 4.0}]
    set stages [expr {int(round(($south - $north) / $pin_stage_delay))}]
    if {$stages > 0} {
        set last {}
        for {set column 0} {$column < 4} {incr column} {
            set buffer [[ord::get_db_block] findInst clock_pin_$column]
            for {set index 0} {$index < $stages} {incr index} {
                set stage [chain_stage $buffer A $stage_master $index]
            }
            lappend last $stage
        }
        estimate_parasitics -placement

        # the last north stage takes the size that best meets the south pins, since one stage of the delay cell
        # is coarser than the difference (north 245.2 and south 267.3 ps before it in t37, the north pins 6 ps
        # late after routing)
        set best ""
        foreach master $::clock_pin_stage_cells {
            foreach stage $last {
                $stage swapMaster [[ord::get_db] findMaster $master]
            }
            set arrivals [lmap engine {0 1 2 3 4 5 6 7} {get_property [get_pins u_engine$engine/clk] arrival_max_rise}]
            set gap [expr {abs([tcl::mathop::+ {*}[lrange $arrivals 0 3]] - [tcl::mathop::+ {*}[lrange $arrivals 4 7]]) / 4.0}]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $master]
            }
        }
        foreach stage $last {
            $stage swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        }
        puts [format "clock balance: the last north stage in %s, %.1f ps between the north and south means" \
            [lindex $best 1] [lindex $best 0]]
        set pin_arrivals {}
        set pin_slews {}
        for {set engine 0} {$engine < 8} {incr engine} {
            set pin [get_pins u_engine$engine/clk]
            lappend pin_arrivals [get_property $pin arrival_max_rise]
            lappend pin_slews [get_property $pin slew_max_rise]
        }
    }
    puts [format "clock balance: north pins %.1f ps, south pins %.1f ps, %d stages before the north ones" $north $south $stages]

    set pin_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / 8.0}]
    set slew [expr {[tcl::mathop::+ {*}$pin_slews] / 8.0}]
    lassign [partition_clock_latency $slew] inside_min inside_max
    set target [expr {$pin_mean + $::clock_view_derate * ($inside_min + $inside_max) / 2.0}]
    puts [format "clock balance: partition pins %.1f to %.1f ps (slew %.1f ps), inside %.1f to %.1f ps; top registers aimed at %.1f ps" \
        [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $slew $inside_min $inside_max $target]

    # a first chain from a nominal stage delay, then two corrections from the measured one
    set stage_delay $pin_stage_delay
    set chains [dict create]
    foreach round {1 2 3} {
        foreach {inst pin} $balanced {
            set name [$inst getName]
            lassign [spread [tap_registers $inst]] early late
            set missing [expr {$target - ($early + $late) / 2.0}]
            set chain [expr {[dict exists $chains $name] ? [dict get $chains $name] : {}}]
            set stages [expr {int(round($missing / $stage_delay))}]
            if {$round == 1} {
                set stages [expr {max(0, $stages)}]
            }
            while {$stages > 0} {
                lappend chain [chain_stage $inst $pin $stage_master [llength $chain]]
                incr stages -1
            }
            while {$stages < 0 && [llength $chain]} {
                drop_stage [lindex $chain end]
                set chain [lrange $chain 0 end-1]
                incr stages
            }
            dict set chains $name $chain
        }
        estimate_parasitics -placement
        if {$round == 1} {
            set longest ""
            dict for {name chain} $chains {
                if {[llength $chain] > [llength $longest]} {
                    set longest $chain
                }
            }
            if {[llength $longest] > 1} {
                set first [arrival [[lindex $longest 0] getName]/Y]
                set last [arrival [[lindex $longest end] getName]/Y]
                set stage_delay [expr {($last - $first) / ([llength $longest] - 1)}]
            }
            puts [format "clock balance: %.1f ps a stage" $stage_delay]
        }
    }
    set all {}
    foreach {inst pin} $balanced {
        set registers [tap_registers $inst]
        lassign [spread $registers] early late
        lappend all $early $late
        puts [format "clock balance: %s, %d registers at %.1f to %.1f ps, %d stages" [$inst getName] \
            [llength $registers] $early $late [llength [dict get $chains [$inst getName]]]]
    }
    puts [format "clock balance: top registers %.1f to %.1f ps, partition pins %.1f to %.1f ps" \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
        [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals]]
    return $target
}

# how much later the fab_clk registers must come in func than the core_clk registers' aim, so that the two
# trees meet in the test modes, where both run from scan_clk: scan_clk reaches the fab_clk mux later than the
# core_clk mux by more than fab_clk reaches its own mux against core_clk, and that difference comes off
proc fab_test_offset {} {
    set block [ord::get_db_block]
    set arrivals [dict create]
    foreach {leg mux} {core u_core_clock_mux.u_mux fab u_fab_clock_mux.u_mux} {
        foreach iterm [[$block findInst $mux] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set arrival [get_property [get_pins $mux/[[$iterm getMTerm] getName]] arrival_max_rise]
            if {![string is double -strict $arrival] || $arrival < -1e9 || $arrival > 1e9} {
                continue
            }
            set kind [expr {[string match clock_scan_* [[$iterm getNet] getName]] ? "scan" : "own"}]
            if {[dict exists $arrivals $leg,$kind]} {
                error "fab_test_offset: two $kind clock inputs on $mux"
            }
            dict set arrivals $leg,$kind $arrival
        }
    }
    foreach key {core,scan core,own fab,scan fab,own} {
        if {![dict exists $arrivals $key]} {
            error "fab_test_offset: no arrival for $key"
        }
    }
    set scan [expr {[dict get $arrivals fab,scan] - [dict get $arrivals core,scan]}]
    set own [expr {[dict get $arrivals fab,own] - [dict get $arrivals core,own]}]
    puts [format "clock balance: scan_clk reaches the fab_clk mux %.1f ps after the core_clk mux, fab_clk its mux %.1f ps after core_clk" $scan $own]
    return [expr {$scan - $own}]
}

# in the test modes both trees run from scan_clk, so the fab_clk tree is delayed to the core_clk registers'
# time, less what scan_clk's run to its mux adds; the paths between the domains then need no hold buffers in
# capture and shift
proc balance_fab_tree {target stage_master stage_delay} {
    set target [expr {$target - [fab_test_offset]}]
    set block [ord::get_db_block]
    set root_net [[[$block findInst u_fab_clock_mux.u_mux] findITerm Y] getNet]
    set loads {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        error "fab_clk tree: [llength $loads] loads on [$root_net getName], one expected"
    }
    set pins [lmap pin [all_registers -clock fab_clk -clock_pins] {get_full_name $pin}]
    lassign [spread $pins] early late
    set stages [expr {int(round(($target - ($early + $late) / 2.0) / $stage_delay))}]
    set root [[lindex $loads 0] getInst]
    set pin [[[lindex $loads 0] getMTerm] getName]
    for {set index 0} {$index < $stages} {incr index} {
        chain_stage $root $pin $stage_master $index
    }
    estimate_parasitics -placement
    lassign [spread $pins] now_early now_late
    puts [format "clock balance: fab_clk registers %.1f to %.1f ps, %d stages, now %.1f to %.1f ps" \
        $early $late [expr {max(0, $stages)}] $now_early $now_late]
}

# a stage put in front of an input pin, beside its cell; each new stage goes nearest the cell
proc chain_stage {inst pin master index} {
    set block [ord::get_db_block]
    set input [$inst findITerm $pin]
    set net [$input getNet]
    lassign [$inst getLocation] x y
    set base [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clock_delay_${base}_$index"]
    set stage_net [odb::dbNet_create $block "clock_delay_${base}_${index}_net"]
    $input disconnect
    $input connect $stage_net
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $stage_net
    $stage_net setSigType CLOCK
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    return $stage
}

proc drop_stage {stage} {
    set input [[$stage findITerm A] getNet]
    set output [[$stage findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $stage
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

# the trunk, taps and delay stages kept as they are by the repairs
proc hold_clock_cells {} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_* [$inst getName]]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    puts "clock cells held: $held"
}

# scan_clk enters at the north end of the east edge and reaches both clock muxes, at the north edge's middle and
# the south-west corner; the repairs had strung weak buffers along it, 0.25 ns at FF, and the timer credits no
# common path to a port's reference register, so a tenth of that run came off every test-mode hold window (t7). It
# runs through placed stages of the trunk's cell west along the north strip to the core_clk mux, three stages, and
# on from there down the middle channel and west along the south strip to the fab_clk mux, four more; entered at
# the south end of the east edge and split in the south strip, five stages to each mux, its run made the test
# modes' core_clk tree 210 ps later than func's at FF, and input ports took twice the hold padding in shift (t24)
proc build_scan_clock {master} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm scan_clk] getNet]

    # the mux inputs that scan_clk reaches, and the buffers on the way
    set targets [dict create]
    set old {}
    foreach {leg mux} {core u_core_clock_mux.u_mux fab u_fab_clock_mux.u_mux} {
        foreach iterm [[$block findInst $mux] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set chain {}
            while {$net ne $port_net} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                    break
                }
                lappend chain [$driver getInst]
                set net [[[$driver getInst] findITerm A] getNet]
            }
            if {$net eq $port_net} {
                dict lappend targets $leg $iterm
                foreach inst $chain {
                    lappend old [$inst getName]
                }
            }
        }
    }
    foreach leg {core fab} {
        if {![dict exists $targets $leg] || [llength [dict get $targets $leg]] != 1} {
            error "scan clock: scan_clk reaches no single input of the $leg clock mux"
        }
    }

    # places, in microns
    set rows [partition_rows]
    set west [[$block findInst u_engine1] getBBox]
    set east [[$block findInst u_engine2] getBBox]
    set middle_x [expr {([$west xMax] + [$east xMin]) / 2.0 / [$block getDefUnits]}]
    set pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
    set pin_x [expr {[microns [$pin_box xMin]] - 4.0}]
    set pin_y [expr {[microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]}]
    set strip_y [expr {[dict get $rows south_bottom] / 2.0}]
    set drop_y [expr {([dict get $rows south_top] + [dict get $rows north_bottom]) / 2.0 + 0.5}]
    set fab_box [[$block findInst u_fab_clock_mux.u_mux] getBBox]
    set fab_x [expr {[microns [$fab_box xMax]] + 4.0}]

    foreach iterm [dict values $targets] {
        $iterm disconnect
    }
    set entry [clock_cell $master clock_scan_entry $pin_x $pin_y]
    [$entry findITerm A] connect $port_net
    set run [clock_cell $master clock_scan_run [expr {($pin_x + $middle_x) / 2.0}] $pin_y]
    [$run findITerm A] connect [clock_net $entry clock_scan_entry]
    set split [clock_cell $master clock_scan_split [expr {$middle_x - 2.0}] $pin_y]
    [$split findITerm A] connect [clock_net $run clock_scan_run]
    set split_net [clock_net $split clock_scan_split]
    set nets [list $port_net [[$entry findITerm Y] getNet] [[$run findITerm Y] getNet] $split_net]
    [dict get $targets core] connect $split_net
    set net $split_net
    set index 0
    foreach place [list [list [expr {$middle_x - 2.0}] $drop_y] [list [expr {$middle_x - 2.0}] $strip_y] \
            [list [expr {($middle_x + $fab_x) / 2.0}] $strip_y] [list $fab_x $strip_y]] {
        set stage [clock_cell $master clock_scan_fab_$index {*}$place]
        [$stage findITerm A] connect $net
        set net [clock_net $stage clock_scan_fab_$index]
        lappend nets $net
        incr index
    }
    [dict get $targets fab] connect $net

    # the buffers left without loads, from the muxes back
    set removed 0
    foreach name $old {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
    }
    $port_net setSigType CLOCK
    puts "scan clock: [llength $nets] nets, $removed old buffers taken out"
    return $nets
}

# hold buffers on failing setup paths that hold no longer needs: the round pads hold while the wires that it cut
# are still unrouted and read as bare pins, and the routed top then showed up to 37 ps more hold slack than the
# margin on input paths that missed setup by 19 ps (t8). Each buffer on a path short of the setup margin goes
# while the hold slack through it, less its own delay at the fast corner, stays above the hold margin. Returns the nets that were merged.
proc trim_hold_buffers {margin setup_margin} {
    set ends {}
    foreach end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [$end pin]
    }
    set removed 0
    set nets {}
    foreach pin [lsort -unique $ends] {
        set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
        set holds {}
        foreach step [[$path path] pins] {
            set cell [get_full_name [$step instance]]
            if {[string match hold* $cell] && $cell ni $holds} {
                lappend holds $cell
            }
        }
        foreach cell $holds {
            if {[get_property $pin slack_max] >= $setup_margin} {
                break
            }
            set input [get_pins $cell/A]
            set output [get_pins $cell/Y]
            set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
            if {[get_property $output slack_min] - $delay < $margin} {
                continue
            }
            set inst [[ord::get_db_block] findInst $cell]
            if {[llength [[[$inst findITerm Y] getNet] getBTerms]]} {
                continue
            }
            set net [[$inst findITerm A] getNet]
            lappend nets [$net getName]
            remove_buffers $cell
            incr removed
        }
    }
    puts [format "hold trim: %d buffers taken off %d failing setup ends" $removed [llength [lsort -unique $ends]]]
    return [lsort -unique $nets]
}

# hold buffers that the routed top does not need: the round pads hold while the wires that it cut are unrouted and
# read as bare pins, so on the routed top its chains stand longer than their ends need (t28: 7,035 buffers where
# 3,974 whole ones reached the margin). Hold buffers that drive one another form a group; every path through a
# group passes some of its buffers, so taking off buffers whose fast-corner delays sum to less than the group's
# worst hold slack over every mode and corner, less the margin and a reserve for the merged nets' new wires,
# leaves each of those paths at the margin or above, but for a path through two groups, which can lose both
# budgets: the pad step that follows pads such ends again (t30: 3,148 buffers off, then 163 pads on 122 ends).
# Returns the nets that were merged.
proc trim_hold_surplus {margin reserve} {
    set block [ord::get_db_block]
    set groups [dict create]
    set group_of [dict create]
    set buffers {}
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]
            && ![$inst isDoNotTouch] && ![llength [[[$inst findITerm Y] getNet] getBTerms]]} {
            lappend buffers $inst
        }
    }
    # a buffer driven by another hold buffer joins that buffer's group
    foreach inst $buffers {
        set root $inst
        while 1 {
            set driver [[[$root findITerm A] getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set up [$driver getInst]
            if {$up ni $buffers} {
                break
            }
            set root $up
        }
        dict lappend groups [$root getName] $inst
    }
    set names {}
    set nets {}
    dict for {root members} $groups {
        set worst 1e30
        set delays {}
        foreach inst $members {
            set output [get_pins [$inst getName]/Y]
            set input [get_pins [$inst getName]/A]
            set worst [expr {min($worst, [get_property $output slack_min])}]
            lappend delays [list [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}] $inst]
        }
        set budget [expr {$worst - $margin - $reserve}]
        foreach pair [lsort -real -index 0 $delays] {
            lassign $pair delay inst
            if {$delay > $budget} {
                break
            }
            set budget [expr {$budget - $delay}]
            lappend names [$inst getName]
            lappend nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
        }
    }
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    set removed 0
    foreach name $names {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    puts [format "hold trim: %d of %d hold buffers in %d groups taken off, %d of them named" $removed [llength $buffers] \
        [dict size $groups] [llength $names]]
    return [lsort -unique $nets]
}

# the cells behind the given input pins swapped to their SLVT flavour where the cell lists allow it. Returns the cells
# and their old masters.
proc fastest_flavour {pins} {
    set barred {}
    foreach list_file $::env(DONT_USE_FILES) {
        set handle [open $list_file]
        foreach line [split [read $handle] "\n"] {
            set line [string trim $line]
            if {$line ne "" && ![string match "#*" $line]} {
                lappend barred $line
            }
        }
        close $handle
    }
    set block [ord::get_db_block]
    set swapped {}
    foreach pin $pins {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set old [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || ![regsub {_(R|L)$} $old {_SL} new]} {
            continue
        }
        set master [[ord::get_db] findMaster $new]
        set allowed [expr {$master ne "NULL" && [lsearch -exact [lmap {i o} $swapped {set i}] $inst] < 0}]
        foreach pattern $barred {
            if {[string match $pattern $new]} {
                set allowed 0
            }
        }
        if {!$allowed} {
            continue
        }
        $inst swapMaster $master
        lappend swapped $inst $old
    }
    return $swapped
}

# hold ends that the repair left short, padded one buffer at a time where setup can take it: repair_timing leaves
# a few ends in each round, and sign-off read the flow's last hold slack about 8 ps worse on input paths (t10).
# Each pad tries the cells in the order given and keeps the first that leaves its place the setup margin: the
# lower threshold voltages cost less setup at the slow corner for each ps of hold that they buy at the fast one,
# and on t13 an SLVT BUFx2 mended the one input end where an RVT one left too little setup (runs/top_closure.rst).
# Where no pad at the end keeps that margin, the pad goes to a cell input further back on the end's shortest path,
# from the end towards its start, where the longest paths through that input keep the margin: on t20 the ends of
# rdma_rsp_valid in the response router kept 21.5 ps of setup at their pins, too little for a pad, but 84.9 ps at
# an input two cells back that only their shortest paths pass. Given pins, only the ends among them are padded.
# Returns the new buffers and the nets whose pins changed, of this call and those before it.
proc pad_hold_ends {margin setup_margin masters {to {}}} {
    set ends {}
    set reach [expr {[llength $to] ? [list -to $to] : {}}]
    foreach end [find_timing_paths {*}$reach -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [$end pin]
    }
    if {![info exists ::hold_pads]} {
        set ::hold_pads {}
        set ::hold_pad_nets {}
    }
    set settled {}
    set swaps 0
    foreach pin [lsort -unique $ends] {
        if {[$pin is_top_level_port]} {
            continue
        }
        incr swaps [pad_hold_end $pin $margin $setup_margin $masters 1]
        lappend settled $pin [get_property $pin slack_min]
    }
    # a swap on a cell that several ends share can take hold from an end padded before it (review E3): such an end
    # is padded again, with pads only, so that no later swap reaches back once more
    if {$swaps} {
        foreach {pin before} $settled {
            set now [get_property $pin slack_min]
            if {$now < $margin && $now < $before - 0.05} {
                puts [format "hold pad: %s fell from %.1f to %.1f ps after a later swap" [get_full_name $pin] $before $now]
                pad_hold_end $pin $margin $setup_margin $masters 0
            }
        }
    }
    puts [format "hold pad: %d ends short of %.1f ps, %d buffers in all" [llength [lsort -unique $ends]] $margin [llength $::hold_pads]]
    return [list $::hold_pads [lsort -unique $::hold_pad_nets]]
}

# one end padded up to four times, each pad at the first place on its shortest path that keeps the setup margin;
# with swap set, the path's cells may take their SLVT flavour once where no pad fits. The pads and their nets go
# to ::hold_pads and ::hold_pad_nets. Returns 1 where swapped cells stay, else 0.
proc pad_hold_end {pin margin setup_margin masters swap} {
    set block [ord::get_db_block]
    set swapped {}
    for {set index 0} {$index < 4 && [get_property $pin slack_min] < $margin} {incr index} {
        # the places: the end, then the cell inputs on its shortest path back to the start
        set places [list $pin]
        set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
        foreach point [lreverse [get_property $path points]] {
            set place [get_property $point pin]
            if {$place ne $pin && ![$place is_top_level_port] && [get_property $place direction] eq "input"} {
                lappend places $place
            }
        }
        set before [get_property $pin slack_min]
        # a pad off the end's longest path leaves its setup as it was, short of the margin or not
        set setup_floor [expr {min($setup_margin, [get_property $pin slack_max] - 1.0)}]
        set kept ""
        foreach place $places {
            set driven [[[sta::sta_to_db_pin $place] getNet] getName]
            foreach master $masters {
                # the router appends a number to the names given; a held net takes no buffer
                set name hold_pad_[llength $::hold_pads]
                if {[catch {get_full_name [insert_buffer -load_pins $place -buffer_cell $master \
                    -buffer_name $name -net_name ${name}_net]} buffer]} {
                    puts "hold pad: no buffer at [get_full_name $place]: $buffer"
                    break
                }
                set inst [$block findInst $buffer]
                if {$inst eq "NULL"} {
                    error "hold pad: no instance $buffer after the insertion"
                }
                if {[get_property $place slack_max] >= $setup_margin && [get_property $pin slack_max] >= $setup_floor
                    && [get_property $pin slack_min] > $before} {
                    set kept $inst
                    break
                }
                remove_buffers $buffer
            }
            if {$kept ne ""} {
                break
            }
        }
        # where no pad fits, the cells of the path take their fastest flavour, which narrows the gap between the
        # path's slow and fast delays, and the pads are tried once more: on t24 that turned the repair's RVT hold
        # buffers on rdma_req_ready and rdma_rsp_data[0] into SLVT ones, and both ends then took a pad
        if {$kept eq "" && $swap && ![llength $swapped]} {
            # the flavours share a footprint and pins, so the swapped cells keep their places and wires
            set unswapped_hold [get_property $pin slack_min]
            set swapped [fastest_flavour [lrange $places 1 end]]
            if {[llength $swapped]} {
                incr index -1
                puts [format "hold pad: %s, %d cells of its shortest path in SLVT, hold %.1f ps, setup %.1f ps" \
                    [get_full_name $pin] [expr {[llength $swapped] / 2}] [get_property $pin slack_min] [get_property $pin slack_max]]
                continue
            }
        }
        if {$kept eq ""} {
            if {[llength $swapped] && [get_property $pin slack_min] < $unswapped_hold} {
                foreach {inst old} $swapped {
                    $inst swapMaster [[ord::get_db] findMaster $old]
                }
                set swapped {}
            }
            puts [format "hold pad: %s left at %.1f ps, no pad on its shortest path keeps its setup margin" \
                [get_full_name $pin] [get_property $pin slack_min]]
            break
        }
        puts [format "hold pad: %s on %s for %s, hold %.1f ps, setup %.1f ps" [[$kept getMaster] getName] \
            [get_full_name $place] [get_full_name $pin] [get_property $pin slack_min] [get_property $pin slack_max]]
        lappend ::hold_pads $kept
        lappend ::hold_pad_nets $driven [[[$kept findITerm Y] getNet] getName]
    }
    return [expr {[llength $swapped] > 0}]
}
