source scripts/timing_session.tcl
# the block flat: for each partition and input, the earliest arrival at the same first cell pin, counted from the
# same reference register's early clock
set reference $::env(CHECK_REFERENCE)
set pairs {}
set file [open $::env(CHECK_PINS)]
foreach line [split [string trim [read $file]] "\n"] {
    lappend pairs [lindex $line 0] [lindex $line 1]
}
close $file
foreach instance $::env(CHECK_BOUNDARY) {
    set ref [get_pins -quiet $instance/$reference]
    if {![llength $ref]} {
        puts "CHECK missing $instance/$reference"
        continue
    }
    set clock [get_property $ref arrival_min_rise]
    foreach {port first} $pairs {
        set pin [get_pins -quiet $instance/$first]
        set earliest 1e30
        foreach key {arrival_min_rise arrival_min_fall} {
            set value [expr {[llength $pin] ? [get_property $pin $key] : ""}]
            if {[string is double -strict $value] && $value < $earliest} {
                set earliest $value
            }
        }
        if {$earliest == 1e30} {
            puts "CHECK missing $instance/$first"
        } else {
            puts [format "CHECK actual %s %s %.2f" $instance $port [expr {$earliest - $clock}]]
        }
    }
}
