source scripts/timing_session.tcl
# the partition alone, as its constraints see it: for each input, the earliest arrival at the first cell pin it
# reaches, counted from the reference register's early clock that the minimum input delay is set against
set inputs [delete_from_list [all_inputs] [get_ports {clk test_mode scan_en}]]
with_output_to_variable report {
    report_checks -from [lindex $inputs 0] -path_delay min -format full_clock_expanded -digits 3
}
set reference ""
set previous ""
foreach line [split $report "\n"] {
    if {[string match "*input external delay*" $line]} {
        if {![regexp {\s(\S+) \([A-Za-z0-9_]+\)\s*$} $previous -> reference]} {
            puts "CHECK error no_reference_pin"
        }
        break
    }
    set previous $line
}
if {$reference eq ""} {
    puts "CHECK error no_input_external_delay"
} else {
    set clock [get_property [get_pins $reference] arrival_min_rise]
    puts "CHECK reference $reference"
    foreach port $inputs {
        set name [get_full_name $port]
        set first ""
        set earliest 1e30
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
            if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
            foreach key {arrival_min_rise arrival_min_fall} {
                set value [get_property $pin $key]
                if {[string is double -strict $value] && $value < $earliest} {
                    set earliest $value
                    set first [get_full_name $pin]
                }
            }
        }
        if {$first eq ""} {
            puts "CHECK unreached $name"
        } else {
            puts [format "CHECK assumed %s %s %.2f" $name $first [expr {$earliest - $clock}]]
        }
    }
}
