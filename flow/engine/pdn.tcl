source flow/common.tcl
source flow/engine/settings.tcl

load_stage 3_tapcell

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# M1 and M2 rails on every row, M5 straps down to the rails, M6 straps that become the block's supply pins
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {2 * $strap_pitch}] -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro grids
# the memories bring VDD and VSS out as M4 bars across their width; the core's M5 straps cross them
define_pdn_grid -name memories -macro -cells {fakeram7_64x256 fakeram_256x128 fakeram7_64x21} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# the memories' M4 supply bars start 48 nm inside their pin edge, where the router's M4 wires end at the pins;
# an M5 strap that crosses a memory next to that edge puts a VIA45 pad on the bar 38 nm from those wire ends,
# under the M4 spacing of 40 nm (the top's deck, t7). Such vias go; the bars keep the vias of the other straps
# that cross them further in.
set block [ord::get_db_block]
set reach [expr {round($pin_edge_reach * [$block getDefUnits])}]
set removed 0
foreach inst [macros] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set low [expr {[$box xMax] - $reach}]
        set high [$box xMax]
    } else {
        set low [$box xMin]
        set high [expr {[$box xMin] + $reach}]
    }
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach shape [$wire getWires] {
                if {![$shape isVia]} {
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                if {[string match VIA45* [$via getName]] && [$shape xMax] > $low && [$shape xMin] < $high
                    && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                    odb::dbSBox_destroy $shape
                    incr removed
                }
            }
        }
    }
}
puts "pdn: $removed VIA45 removed within $pin_edge_reach um of the memories' pin edges"
check_supplies

# pins
# the pins go in after the grid, so that they keep clear of its straps; the clock pin takes the M5 track halfway
# between the two straps nearest the middle of the north edge, and the transport pins run along that edge in
# word order on either side of it; dispatch and completion go along the south edge, register-file signals on
# the west edge, test on the east
set_routing_layers -signal $routing_layers
set die [[ord::get_db_block] getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set clock_x [expr {$strap_offset + $strap_pitch * round(($width / 2 - $strap_offset - $strap_pitch / 2) / $strap_pitch) + $strap_pitch / 2}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $height] -force_to_die_boundary

set response [get_ports {rsp_valid rsp_slot* rsp_beat* rsp_error rsp_data*}]
set request [get_ports {req_valid req_taken req_address* req_rkey* req_slot*}]
set_io_pin_constraint -pin_names $response -region "top:$pin_edge_margin-[expr {$clock_x - 1.0}]"
set_io_pin_constraint -pin_names [get_ports rsp_data*] -group -order
set_io_pin_constraint -pin_names $request -region "top:[expr {$clock_x + 1.0}]-[expr {$width - $pin_edge_margin}]"
set_io_pin_constraint -pin_names [get_ports req_address*] -group -order
set_io_pin_constraint -pin_names [get_ports req_rkey*] -group -order
set_io_pin_constraint -pin_names [get_ports {disp_* cpl_*}] -region "bottom:$pin_edge_margin-[expr {$width - $pin_edge_margin}]"
set_io_pin_constraint -pin_names [get_ports disp_key*] -group -order
set_io_pin_constraint -pin_names [get_ports {disp_root[*]}] -group -order
set_io_pin_constraint -pin_names [get_ports cpl_record*] -group -order
set_io_pin_constraint -pin_names [get_ports {cfg_* evt_* rst_n}] -region "left:*"
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region "right:*"
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

save_stage 4_pdn
