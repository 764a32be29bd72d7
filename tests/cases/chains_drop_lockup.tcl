# usage: tclsh chains_drop_lockup.tcl NETLIST LATCH OUTPUT
# puts a buffer in place of one lockup latch, so that the data behind it
# moves on at the rising edge

lassign $argv netlist_file latch output_file

set channel [open $netlist_file]
set text [read $channel]
close $channel

set pattern "DLLx1_ASAP7_75t_\[A-Z\]+\\s+$latch\\s*\\(\[^;\]*;"
if {![regexp $pattern $text statement]
        || ![regexp {\.D\(([^()]*)\)} $statement -> input] || ![regexp {\.Q\(([^()]*)\)} $statement -> output]} {
    puts stderr "chains_drop_lockup: no latch $latch in $netlist_file"
    exit 1
}
set text [string map [list $statement "BUFx2_ASAP7_75t_R $latch (.A($input), .Y($output));"] $text]

set channel [open $output_file w]
puts -nonewline $channel $text
close $channel
puts "chains_drop_lockup: $latch replaced by a buffer from [string trim $input] to [string trim $output]"
