source flow/common/stage.tcl
source flow/sds_tile/settings.tcl

open_stage 2_pins

tapcell \
    -distance $tap_distance \
    -tapcell_master $kit_tap_cell \
    -endcap_master $kit_tap_cell

save_stage 3_taps
