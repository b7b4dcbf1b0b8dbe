# the routed top's clock arrivals in ps (the constraints' unit) at one corner of one mode: for each clock gate and feeder, its registers'
# count, earliest and latest late arrival and their sum, and each partition's clock pin, read either from the given
# parasitics or from the flow's own extraction
# CORR_LIBS: the corner's libraries, the partitions' view among them; CORR_DB: the routed database; CORR_SPEF:
# parasitics to read, or empty to extract them as the flow's last timing round does; CORR_RULES: the extraction
# rules; CORR_SDC: the mode's constraints; CORR_OUT: the table to write
source flow/top/top.tcl
foreach lib $::env(CORR_LIBS) {
    read_liberty $lib
}
read_db $::env(CORR_DB)
if {$::env(CORR_SPEF) ne ""} {
    read_spef $::env(CORR_SPEF)
} else {
    extract_parasitics -ext_model_file $::env(CORR_RULES) -for_timing
}
set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
set out [open $::env(CORR_OUT).new w]
set groups 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clock_feed_* $name] && ![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set registers [tap_registers $inst]
    if {![llength $registers]} {
        continue
    }
    set times [lmap pin $registers {arrival $pin}]
    puts $out [format "group\t%s\t%d\t%.2f\t%.2f\t%.2f" $name [llength $times] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] [tcl::mathop::+ {*}$times]]
    incr groups
}
for {set engine 0} {$engine < 8} {incr engine} {
    set time [get_property [get_pins u_engine$engine/clk] arrival_max_rise]
    puts $out [format "pin\tu_engine%d\t1\t%.2f\t%.2f\t%.2f" $engine $time $time $time]
}
close $out
if {!$groups} {
    error "clock correlation: no clock gate or feeder with registers"
}
file rename -force $::env(CORR_OUT).new $::env(CORR_OUT)
