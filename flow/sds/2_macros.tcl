source flow/common/stage.tcl
source flow/sds/settings.tcl

open_top 1_floorplan
source flow/sds/outline.tcl
set block [ord::get_db_block]

# tiles
# Tile k carries rows 32k to 32k+31, so tile 0 sits at the north end of the tile field, next to the macro field.
set tiles 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile_master} {
        continue
    }
    if {![regexp {^g_tile\\?\[(\d+)\\?\]\.u_tile$} [$inst getName] -> k]} {
        error "tile [$inst getName] is not named g_tile\[k\].u_tile"
    }
    place_macro -macro_name [$inst getName] -location [list $tile_x $tile_y($k)] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr tiles
}
if {$tiles != 8} {
    error "found $tiles tiles instead of 8"
}

# weight fifo macros
# Group g takes macro rows 2g and 2g+1. Macros m = 0 and 2 go to the west column, mirrored so that their pins face
# the channel, which keeps DMA bits 255:0 on the west side of the channel and bits 511:256 on the east side.
set macros 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $macro_master} {
        continue
    }
    if {![regexp {^u_fifo\.g_group\\?\[(\d)\\?\]\.g_macro\\?\[(\d)\\?\]\.u_sram\.} [$inst getName] -> group member]} {
        error "macro [$inst getName] is not inside u_fifo.g_group\[g\].g_macro\[m\].u_sram"
    }
    set row [expr {2 * $group + $member / 2}]
    if {$member % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $macro_west_x $macro_row_y($row)] \
            -orientation MY -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $macro_east_x $macro_row_y($row)] \
            -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
    incr macros
}
if {$macros != 16} {
    error "found $macros fifo macros instead of 16"
}

# rows and halos
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

save_stage 2_macros
