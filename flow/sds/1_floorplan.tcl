source flow/common/stage.tcl
source flow/sds/settings.tcl

read_kit_views
read_lef $tile_lef
read_lef $macro_lef
read_liberty $tile_lib
read_liberty $macro_lib
read_verilog $netlist
link_design $design
read_sdc $sdc_func
source flow/sds/outline.tcl

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $kit_site
source $kit_tracks

set report [open $build/reports/1_floorplan_outline.rpt w]
puts $report [format "die %.3f x %.3f um" $die_width $die_height]
puts $report [format "tile %.3f x %.3f um at x %.3f, pitch %.3f um, channel %.3f um" \
    $tile_width $tile_height $tile_x $tile_pitch [expr {$tile_pitch - $tile_height}]]
puts $report [format "tile field %.3f to %.3f um" $tile_7_y $tile_field_top]
puts $report [format "macro field %.3f to %.3f um, centre channel %.3f um" $macro_field_y $macro_field_top $macro_channel]
puts $report [format "top block %.3f to %.3f um" $top_block_y $top_block_top]
puts $report [format "bumps %d x %d from (%.3f, %.3f) um" $bump_columns $bump_rows $bump_x0 $bump_y0]
close $report
report_design_area > $build/reports/1_floorplan_area.rpt

save_stage 1_floorplan
