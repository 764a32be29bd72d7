# usage: tclsh bist_invert_tdo.tcl NETLIST OUTPUT
# puts an inverter between the top's tdo port and the cell that drives it

lassign $argv netlist_file output_file

set channel [open $netlist_file]
set text [read $channel]
close $channel

set count [regsub -all {(\.\w+)\(tdo\)} $text {\1(tdo_uninverted)} text]
incr count [regsub -all {\n assign tdo = } $text "\n assign tdo_uninverted = " text]
if {$count != 1} {
    puts stderr "bist_invert_tdo: $count drivers of tdo in $netlist_file, expected one"
    exit 1
}
if {[regsub {\n output tdo;\n} $text "\n output tdo;\n wire tdo_uninverted;\n" text] != 1} {
    puts stderr "bist_invert_tdo: no output tdo in $netlist_file"
    exit 1
}
set end [string last "endmodule" $text]
set inverter " INVx2_ASAP7_75t_R tdo_inverter (.A(tdo_uninverted),\n    .Y(tdo));\n"
set text [string replace $text $end [expr {$end + 8}] "${inverter}endmodule"]

set channel [open $output_file w]
puts -nonewline $channel $text
close $channel
puts "bist_invert_tdo: tdo inverted at the port"
