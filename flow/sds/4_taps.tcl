source flow/common/stage.tcl
source flow/sds/settings.tcl

open_top 3_pins

# The rows beside the tiles are only the band wide, and each gets a tap at both ends.
tapcell \
    -distance $tap_distance \
    -tapcell_master $kit_tap_cell \
    -endcap_master $kit_tap_cell \
    -halo_width_x $macro_halo_x \
    -halo_width_y $macro_halo_y

save_stage 4_taps
