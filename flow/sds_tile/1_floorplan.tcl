source flow/common/stage.tcl
source flow/sds_tile/settings.tcl

read_kit_views
read_verilog $::env(FLOW_NETLIST)
link_design $design

set core_width [expr {$core_sites * $kit_site_width}]
set core_height [expr {$core_rows * $kit_row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $kit_site
source $kit_tracks

report_design_area > $build/reports/1_floorplan_area.rpt
save_stage 1_floorplan
