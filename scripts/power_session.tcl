# libraries and design of one corner
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
if {$::env(POWER_DB) ne ""} {
    read_db $::env(POWER_DB)
} else {
    foreach netlist $::env(POWER_NETLISTS) {
        read_verilog $netlist
    }
    link_design $::env(POWER_DESIGN)
}

# pairs of a file and the instance that it describes, . for the design itself
foreach {spef instance} $::env(POWER_SPEF) {
    if {$instance eq "."} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}

# the constraints take their port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# activity of the workload's window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# the probe's driver, whose activity the caller holds against the simulator's own count
set probe [get_pins -of_objects [get_nets $::env(POWER_PROBE)] -filter "direction == output"]
if {[llength $probe] != 1} {
    error "$::env(POWER_PROBE) has [llength $probe] drivers"
}
puts "CHECK probe [get_full_name $probe] [get_property $probe activity]"

set out $::env(POWER_OUT)
report_power -digits 6
report_power -digits 6 -format json > $out.groups.json

# hold buffers at every level, and the memories
set holds [get_cells -hierarchical -quiet hold*]
puts "CHECK hold_buffers [llength $holds]"
report_power -instances $holds -digits 6 -format json > $out.hold.json
set memories [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*" *]
puts "CHECK memories [llength $memories]"
report_power -instances $memories -digits 6 -format json > $out.memories.json

# each partition of the flat top, leaf by leaf
foreach instance $::env(POWER_PARTITIONS) {
    set cells [get_cells -quiet $instance/*]
    puts "CHECK partition $instance [llength $cells]"
    report_power -instances $cells -digits 6 -format json > $out.$instance.json
}
