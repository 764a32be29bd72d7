proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

set db [ord::get_db]
set tile_master [$db findMaster sds_tile]
set macro_master [$db findMaster fakeram7_256x256]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]

# grid steps
# Block origins sit on 0.192 um in y and 0.048 um in x, so that the tiles' M4 and M6 pins and the macros' M4 pins
# fall on the top's own tracks.
set track_y 0.192
set track_x 0.048

# strip width
set die_width [snap_up [expr {$tile_width + 2 * $band}] $kit_site_width]
set tile_x [snap_down [expr {($die_width - $tile_width) / 2}] $track_x]

# tile field, tile 7 to the south
set tile_pitch [snap_down [expr {$tile_height + $tile_channel_max}] $track_y]
set tile_7_y [snap_up $bottom_margin $track_y]
for {set k 0} {$k < 8} {incr k} {
    set tile_y($k) [expr {$tile_7_y + (7 - $k) * $tile_pitch}]
}
set tile_field_top [expr {$tile_y(0) + $tile_height}]

# macro field, macro row 0 to the north
# Rows stand 0.288 um apart, so that the wire to a macro's lowest pin keeps its spacing from the macro below, and
# every row keeps the first row's place on the 0.192 um grid.
set macro_row_pitch [expr {$macro_height + $macro_row_gap}]
set macro_field_y [snap_up [expr {$tile_field_top + $tile_to_macro_gap}] $track_y]
set macro_field_top [expr {$macro_field_y + 8 * $macro_row_pitch - $macro_row_gap}]
for {set row 0} {$row < 8} {incr row} {
    set macro_row_y($row) [expr {$macro_field_y + (7 - $row) * $macro_row_pitch}]
}
set macro_west_x $core_margin
set macro_east_x [expr {$die_width - $core_margin - $macro_width}]
set macro_channel [expr {$macro_east_x - $macro_west_x - $macro_width}]

# top logic block and strip height
set top_block_y [expr {$macro_field_top + $macro_to_block_gap}]
set die_height [snap_up [expr {$top_block_y + $top_block_height + $core_margin}] $kit_row_height]
set top_block_top [expr {$die_height - $core_margin}]

# bumps
# The chip's bump grid is centred on the strip, with VDD and VSS alternating in both directions.
set bump_columns [expr {int(floor($die_width / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor($die_height / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set bumps {}
for {set row 0} {$row < $bump_rows} {incr row} {
    for {set column 0} {$column < $bump_columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        lappend bumps [list $net [expr {$bump_x0 + $column * $bump_pitch}] [expr {$bump_y0 + $row * $bump_pitch}]]
    }
}
