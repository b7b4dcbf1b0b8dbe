source flow/common.tcl
source flow/top/settings.tcl
source flow/top/top.tcl

read_libraries
read_lefs
read_verilog $build/1_synth.v
link_design $design
read_constraints
check_constrained

# die
# four columns by two rows of partitions, the transport strip to the north and the queue-manager strip to the
# south; the partition's size comes from its abstract
set block [ord::get_db_block]
set master [[lindex [partitions] 0] getMaster]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]

set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [snap [expr {$edge_channel + $column * ($partition_width + $channel)}] $partition_grid_x]
}
set south_y [snap $south_strip $partition_grid_y]
set north_y [snap [expr {$south_y + $partition_height + $channel}] $partition_grid_y]
set width [snap_up [expr {[lindex $column_x 3] + $partition_width + $edge_channel}] $partition_grid_x]
set height [snap_up [expr {$north_y + $partition_height + $north_strip}] $partition_grid_y]

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
puts [format "floorplan: die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um (%.0f um2), aspect %.2f" \
    $width $height [expr {$width * $height}] [microns [$core dx]] [microns [$core dy]] \
    [expr {[microns [$core dx]] * [microns [$core dy]]}] [expr {$width / $height}]]

# partitions
# engines 0 to 3 in the north row from west to east, 4 to 7 below them, all in R0
for {set engine 0} {$engine < 8} {incr engine} {
    set x [lindex $column_x [expr {$engine % 4}]]
    set y [expr {$engine < 4 ? $north_y : $south_y}]
    place_macro -macro_name u_engine$engine -location [list $x $y] -orientation R0 -exact
    [$block findInst u_engine$engine] setPlacementStatus FIRM
}
check_partitions
set rows [partition_rows]
set gaps {}
for {set column 1} {$column < 4} {incr column} {
    lappend gaps [format %.3f [expr {[lindex $column_x $column] - [lindex $column_x [expr {$column - 1}]] - $partition_width}]]
}
set north_height [expr {$height - [dict get $rows north_top]}]
set south_height [dict get $rows south_bottom]
puts [format "floorplan: channels %s um between columns, %.3f um between rows; north strip %.3f um, south strip %.3f um" \
    [join $gaps {, }] [expr {[dict get $rows north_bottom] - [dict get $rows south_top]}] $north_height $south_height]

# keep-outs
# the channel between the rows carries only the drops from M7 to the pins of the two rows' facing edges, so cells
# stay out of it but for windows where it meets the vertical channels, which take the clock branch to each south
# partition's clock pin
foreach column {0 1 2 3} {
    set box [[$block findInst u_engine$column] getBBox]
    set window [expr {round($row_channel_window * [$block getDefUnits])}]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] + $window}] [[[$block findInst u_engine[expr {$column + 4}]] getBBox] yMax] \
        [expr {[$box xMax] - $window}] [$box yMin]]
    $blockage setSoft
}

# pins
# transport pins in the middle of the north edge, responses west of core_clk and requests east of it; the
# queue manager in the middle of the south edge; AHB-Lite and its clock and reset at the south end of the west
# edge, test and the core reset at the south end of the east edge, but scan_clk at its north end, level with the
# middle of the north strip, whence it runs west along the strip to the core_clk mux; every bus in ascending order
set_routing_layers -signal $routing_layers
set pitch [expr {$pin_pitch_tracks * 0.048}]
set clock_x [expr {0.012 + 0.048 * round(($width / 2 - 0.012) / 0.048)}]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $clock_x $height] -force_to_die_boundary

proc span {pins pitch} {
    expr {1.1 * [llength $pins] * $pitch}
}

set response [get_ports {rdma_rsp_*}]
set request [get_ports {rdma_req_* rdma_up}]
set lookup [get_ports {qm_*}]
set bus [get_ports {ahb_* fab_clk fab_rst_n}]
set test [get_ports {core_rst_n scan_en test_mode scan_in* scan_out*}]

set_io_pin_constraint -pin_names $response \
    -region [format "top:%.3f-%.3f" [expr {$clock_x - 1.0 - [span $response $pitch]}] [expr {$clock_x - 1.0}]]
set_io_pin_constraint -pin_names $request \
    -region [format "top:%.3f-%.3f" [expr {$clock_x + 1.0}] [expr {$clock_x + 1.0 + [span $request $pitch]}]]
set_io_pin_constraint -pin_names $lookup \
    -region [format "bottom:%.3f-%.3f" [expr {($width - [span $lookup $pitch]) / 2}] [expr {($width + [span $lookup $pitch]) / 2}]]
set_io_pin_constraint -pin_names $bus -region [format "left:%.3f-%.3f" 2.0 [expr {2.0 + [span $bus $pitch]}]]
set_io_pin_constraint -pin_names $test -region [format "right:%.3f-%.3f" 2.0 [expr {2.0 + [span $test $pitch]}]]
set scan_clock_y [expr {$height - $north_height / 2.0}]
set_io_pin_constraint -pin_names [get_ports scan_clk] -region [format "right:%.3f-%.3f" [expr {$scan_clock_y - 1.0}] [expr {$scan_clock_y + 1.0}]]
foreach group {rdma_rsp_data* rdma_rsp_tag* rdma_req_data* qm_req_data* qm_cpl_data* ahb_haddr* ahb_hwdata* ahb_hrdata* scan_in* scan_out*} {
    set_io_pin_constraint -pin_names [get_ports $group] -group -order
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_pitch_tracks -min_distance_in_tracks
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        $pin setPlacementStatus FIRM
    }
}

# outline for the floorplan check
set handle [open $build/2_floorplan.outline.json w]
puts $handle [format {{"die_um": [%.3f, %.3f], "core_um": [%.3f, %.3f, %.3f, %.3f], "partition_um": [%.3f, %.3f], "channels_um": [%s, %.3f], "north_strip_um": %.3f, "south_strip_um": %.3f}} \
    $width $height [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]] \
    $partition_width $partition_height [join $gaps {, }] [expr {[dict get $rows north_bottom] - [dict get $rows south_top]}] \
    $north_height $south_height]
close $handle

save_stage 2_floorplan
