source flow/common/stage.tcl
source flow/common/pins.tcl
source flow/sds_tile/settings.tcl

open_stage 1_floorplan
suppress_message PPL 70

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [[ord::get_db_block] getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# bank port, west edge, north to south
set west [concat [port_bits ub_req] [port_bits ub_addr] [port_bits ub_rdata]]
place_edge west $pin_layer_side $west [spread [llength $west] $core_top $core_bottom]

# rows, east edge, row 0 to the north
set row_data [port_bits row_data]
set row_valid [port_bits row_valid]
set row_swap [port_bits row_swap]
set east {}
for {set row 0} {$row < [llength $row_valid]} {incr row} {
    lappend east {*}[lrange $row_data [expr {16 * $row}] [expr {16 * $row + 15}]]
    lappend east [lindex $row_valid $row] [lindex $row_swap $row]
}
place_edge east $pin_layer_side $east [spread [llength $east] $core_top $core_bottom]

# north and south edges
# scan pins take 64 even slots, down and up segments alternating, so that
# the stitch can give each slot its own column of flops. Every south pin
# lies under its north partner, and wires between stacked tiles run straight.
set down_in [port_bits scan_down_in]
set down_out [port_bits scan_down_out]
set up_in [port_bits scan_up_in]
set up_out [port_bits scan_up_out]
set slot_count [expr {2 * [llength $down_in]}]
set slot_pitch [expr {$die_width / $slot_count}]

set north {}
set south {}
set slots {}
for {set slot 0} {$slot < $slot_count} {incr slot} {
    set segment [expr {$slot / 2}]
    if {$slot % 2 == 0} {
        lappend north [lindex $down_in $segment]
        lappend south [lindex $down_out $segment]
    } else {
        lappend north [lindex $up_out $segment]
        lappend south [lindex $up_in $segment]
    }
    lappend slots [expr {($slot + 0.5) * $slot_pitch}]
}

set command_in [concat [port_bits cmd_in_valid] [port_bits cmd_in_data]]
set command_out [concat [port_bits cmd_out_valid] [port_bits cmd_out_data]]
set half [expr {[llength $command_in] / 2}]
set middle_north [concat [port_bits rst_in] [lrange $command_in 0 $half] \
    [port_bits core_clk] [port_bits scan_en_in] [lrange $command_in $half+1 end]]
set middle_south [concat {{}} [lrange $command_out 0 $half] {{}} {{}} [lrange $command_out $half+1 end]]
set first_gap [expr {$slot_count / 2 - [llength $middle_north] / 4}]
set middle {}
for {set pin 0} {$pin < [llength $middle_north]} {incr pin} {
    set gap [expr {$first_gap + $pin / 2}]
    lappend middle [expr {($gap + 0.5 + ($pin % 2 + 1) / 3.0) * $slot_pitch}]
}

place_edge north $pin_layer_end [concat $north $middle_north] [concat $slots $middle]
place_edge south $pin_layer_end [concat $south $middle_south] [concat $slots $middle]

save_stage 2_pins
