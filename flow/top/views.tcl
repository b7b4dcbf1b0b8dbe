source flow/common.tcl

# one session a mode and corner, as for the partition: that corner's cells and the partition's view of the same
# mode and corner alone, and constraints without the driving cells
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_OUT)
set ::views_without_driver 1
read_libraries
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_constraints
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name ${design}_${mode}_$corner $out/$design.$mode.$corner.lib

# the abstract keeps the M9 supply straps as its pins
if {$corner eq "SS" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
