source flow/common/stage.tcl
source flow/sds/settings.tcl

open_top 8_scan_stitch
read_modes
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# port buffers and electrical repair
# This also builds the buffer trees of the scan enable nets.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer

# Every port keeps its buffer through the later repairs, which otherwise
# remove some of them as redundant. The supply ports are passed by, since
# every cell is on their nets.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $port_buffer} {
            $inst setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts "port buffers kept: $port_buffers"
repair_design
detailed_placement

# timing repair
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area > $build/reports/9_detail_place_area.rpt
report_cell_usage > $build/reports/9_detail_place_cells.rpt
save_stage 9_detail_place
save_def 9_detail_place
