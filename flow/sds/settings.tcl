set design sds
set netlist $::env(FLOW_NETLIST)
set views $::env(FLOW_VIEWS)
set sdc_func constraints/sds/func.sdc
set sdc_capture constraints/sds/capture.sdc
set sdc_shift constraints/sds/shift.sdc

# hardened tile and fifo macros
set tile_lef $views/sds_tile.lef
set tile_lib $views/sds_tile_SS.lib
set macro_lef $kit_lef_dir/fakeram7_256x256.lef
set macro_lib $kit_lib_dir/fakeram7_256x256.lib

# outline
set core_margin 1.08
set band 5.0
set bottom_margin 5.0
set tile_channel_max 10.0
set tile_to_macro_gap 10.0
set macro_to_block_gap 2.0
set macro_row_gap 0.288
set top_block_height 90.0

# macro and tile halos
set macro_halo_x 1.0
set macro_halo_y 1.08

# pins
set pin_layer_side M4
set pin_layer_load {M4 M6}
set pin_layer_north M5

# taps
set tap_distance 25

# bumps
set bump_pitch 50.0
set bump_pad 16.0
# Each bump lands on M9 fingers no wider than the kit's 2 um maximum, 1 um apart as the kit's spacing for wide M9
# asks, across 14 um of the 16 um pad.
set bump_finger_width 2.0
set bump_finger_pitch 3.0
set bump_fingers 5

# routing
set min_routing_layer M2
set max_routing_layer M7

# placement
# Port buffers take the regular flavour, which keeps the 10,500 of them out of the SLVT share.
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_R

# scan
set scan_segments 32
set scan_enable_stage scan_en_top_q
# Besides the TAP, the reset synchronizers and the scan-enable stages, the BIST request synchronizer is left
# unscanned. Its first stage takes the TAP's request on tck, which stays asynchronous in test mode, and a chain
# through it would feed a second flop from that stage.
set scan_unscanned {u_tap.* u_core_reset_sync.* u_ring_reset_sync.* scan_en_q* scan_en_top_q* u_bist.u_request_sync.*}

# functional, capture and shift modes at the slow corner, timed together
# Shift is the only mode in which the scan enable trees switch, so it keeps their slew and load repaired.
proc read_modes {} {
    global sdc_func sdc_capture sdc_shift tile_lib macro_lib
    read_sdc -mode func $sdc_func
    read_sdc -mode capture $sdc_capture
    read_sdc -mode shift $sdc_shift
    set libs [concat [kit_libs SS] $tile_lib $macro_lib]
    define_scene func -mode func -liberty $libs
    define_scene capture -mode capture -liberty $libs
    define_scene shift -mode shift -liberty $libs
}

# kit timing first, since the first library sets the units
proc open_top {name} {
    global build tile_lib macro_lib
    read_kit_timing
    read_liberty $tile_lib
    read_liberty $macro_lib
    read_db $build/$name.odb
}
