# one mode at one corner of the routed top, its input ports' ends written with their slack in ps
# CORR_LIBS: the corner's libraries, the partitions' view among them; CORR_DB: the routed database;
# CORR_SPEF: parasitics to read, or empty to extract them as the flow's last timing round does;
# CORR_RULES: the extraction rules; CORR_SDC: the mode's constraints; CORR_SIDE: max (setup) or min (hold);
# CORR_OUT: the table to write (end, start, slack)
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
set timed {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk fab_clk scan_clk test_mode scan_en core_rst_n fab_rst_n}} {
        lappend timed $port
    }
}
set paths [find_timing_paths -from $timed -path_delay $::env(CORR_SIDE) -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $paths]} {
    error "port correlation: no path from the input ports"
}
set out [open $::env(CORR_OUT).new w]
foreach path $paths {
    puts $out [format "%s\t%s\t%.2f" [get_full_name [$path pin]] [get_full_name [$path startpoint]] \
        [expr {[$path slack] * 1e12}]]
}
close $out
file rename -force $::env(CORR_OUT).new $::env(CORR_OUT)
puts "port correlation: [llength $paths] ends written to $::env(CORR_OUT)"
