set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef

# flops and taps take the first threshold flavour
set kit_flavours {L R SL}
set kit_flavour_names {L LVT R RVT SL SLVT}

set kit_tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef
set kit_cell_lefs [lmap flavour $kit_flavours {
    format %s/asap7sc7p5t_28_%s_1x_220121a.lef $kit_lef_dir $flavour
}]

set kit_site asap7sc7p5t
set kit_row_height 0.270
set kit_site_width 0.054
set kit_tap_cell TAPCELL_ASAP7_75t_L
set kit_tracks $kit_dir/openRoad/make_tracks.tcl
set kit_rc $kit_dir/setRC.tcl

proc kit_libs {corner} {
    global kit_lib_dir kit_flavours kit_flavour_names
    set files {}
    foreach flavour $kit_flavours {
        set vt [dict get $kit_flavour_names $flavour]
        lappend files \
            $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $kit_lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $kit_lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    return $files
}

# cells kept out of synthesis and repair
# sub-unit drive strengths crowd M1 pin access. Flops without a scan twin
# and flops of the faster flavours are barred, so that every register can
# become an LVT SDFH. The LVT flop with asynchronous clear stays for the
# TAP, which trst_n must clear with tck stopped.
set kit_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4*
    DFFLQ*
    DFFASRHQN*_ASAP7_75t_R
    DFFASRHQN*_ASAP7_75t_SL
    DHL*
    DLL*
    SDFL*
    DFFHQN*_ASAP7_75t_R
    DFFHQN*_ASAP7_75t_SL
    SDFH*_ASAP7_75t_R
    SDFH*_ASAP7_75t_SL
}

# hold cells
# The regular delay cells are barred with the other sub-unit cells and freed
# only while hold is repaired, where one takes the place of two or three
# buffers.
set kit_hold_cells {
    HB1xp67_ASAP7_75t_R
    HB2xp67_ASAP7_75t_R
    HB3xp67_ASAP7_75t_R
    HB4xp67_ASAP7_75t_R
}

proc with_hold_cells {script} {
    global kit_hold_cells
    unset_dont_use $kit_hold_cells
    uplevel 1 $script
    set_dont_use $kit_hold_cells
}

# scan flops come only from the swap after the floorplan
set kit_synth_dont_use {SDF*}

# scan cells
set kit_scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set kit_lockup_latch DLLx1_ASAP7_75t_L
set kit_scan_inverter INVx2_ASAP7_75t_L
