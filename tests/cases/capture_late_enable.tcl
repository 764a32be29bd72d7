# usage: tclsh capture_late_enable.tcl NETLIST TILE OUTPUT
# puts one more flop in front of one tile's scan_en_in, so that its scan
# enable follows the port a cycle later than in the other tiles

lassign $argv netlist_file tile output_file

set channel [open $netlist_file]
set text [read $channel]
close $channel

set start [string first "\\g_tile\[$tile\].u_tile " $text]
if {$start < 0} {
    puts stderr "capture_late_enable: no tile $tile in $netlist_file"
    exit 1
}
set end [string first ";" $text $start]
set instance [string range $text $start $end]
if {![regexp {\.scan_en_in\((\S+?)\)} $instance -> enable_net] || ![regexp {\.core_clk\((\S+?)\)} $instance -> clock_net]} {
    puts stderr "capture_late_enable: tile $tile has no scan_en_in or core_clk connection"
    exit 1
}
set instance [string map [list ".scan_en_in($enable_net)" ".scan_en_in(scan_en_late)"] $instance]
set text [string replace $text $start $end $instance]

set cells "wire scan_en_late_n;\nwire scan_en_late;\n"
append cells "DFFHQNx1_ASAP7_75t_R scan_en_late_stage (.CLK($clock_net), .D($enable_net), .QN(scan_en_late_n));\n"
append cells "INVx1_ASAP7_75t_R scan_en_late_inverter (.A(scan_en_late_n), .Y(scan_en_late));\n"
set last [string last "endmodule" $text]
set text [string replace $text $last $last+8 "${cells}endmodule"]

set channel [open $output_file w]
puts -nonewline $channel $text
close $channel
puts "capture_late_enable: tile $tile takes scan_en_in ($enable_net) through one more flop"
