# the views of a block read back under a netlist that holds it once: its Liberty, and its abstract where the
# session reads LEF
set block $::env(VIEW_BLOCK)
set lefs [expr {[info exists ::env(VIEW_LEFS)] ? $::env(VIEW_LEFS) : ""}]
foreach lef $lefs {
    read_lef $lef
}
read_liberty $::env(VIEW_LIB)
read_verilog $::env(VIEW_NETLIST)
link_design ${block}_wrapper

set faults {}
set cells [get_lib_cells -quiet */$block]
if {[llength $cells] != 1} {
    lappend faults "[llength $cells] cells named $block"
}

# every port of the netlist on a pin of its own, and no pin beside them
set ports [get_ports *]
foreach port $ports {
    set name [get_full_name $port]
    if {[llength [get_pins -quiet u_block/$name]] != 1} {
        lappend faults "port $name of the netlist has no pin on $block"
    }
}
set pins [get_pins u_block/*]
if {[llength $pins] != [llength $ports]} {
    lappend faults "$block has [llength $pins] pins and the netlist [llength $ports] ports"
}
set reader [expr {[llength [info commands read_lef]] ? "router" : "timer"}]
set summary "$reader, [file tail $::env(VIEW_LIB)]: [get_full_name $cells], [llength $pins] pins linked"

# the abstract: the block's pins, its supply pins with their shapes, and obstructions
if {[llength $lefs]} {
    set master [[ord::get_db] findMaster $block]
    if {$master eq "NULL"} {
        lappend faults "no LEF macro $block"
    } else {
        set signal 0
        set supplies {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                set shapes 0
                foreach mpin [$mterm getMPins] {
                    incr shapes [llength [$mpin getGeometry]]
                }
                if {$shapes == 0} {
                    lappend faults "supply pin [$mterm getName] has no shape"
                }
                lappend supplies "[$mterm getName] $shapes shapes"
            } else {
                incr signal
            }
        }
        if {$signal != [llength $ports]} {
            lappend faults "LEF macro $block has $signal signal pins and the netlist [llength $ports] ports"
        }
        if {[llength $supplies] == 0} {
            lappend faults "LEF macro $block has no supply pins"
        }
        set layers {}
        foreach box [$master getObstructions] {
            lappend layers [[$box getTechLayer] getName]
        }
        set inst [[ord::get_db_block] findInst u_block]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $block} {
            lappend faults "u_block is not an instance of the LEF macro $block"
        }
        set width [expr {[$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
        set height [expr {[$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
        append summary [format "; LEF %.3f x %.3f um, %d signal pins, %s, obstructions on %d layers" \
            $width $height $signal [join $supplies ", "] [llength [lsort -unique $layers]]]
    }
}

foreach fault $faults {
    puts "read-back: FAIL $fault"
}
if {[llength $faults]} {
    error "read-back of $block failed"
}
puts "read-back: $summary"
