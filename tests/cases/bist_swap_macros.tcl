# usage: tclsh bist_swap_macros.tcl NETLIST MACRO OUTPUT
# trades the instance names of a macro and its neighbour in the same group

lassign $argv netlist_file macro output_file
set group [expr {$macro / 4}]
set first [expr {$macro % 4}]
set second [expr {$first ^ 1}]

set channel [open $netlist_file]
set text [read $channel]
close $channel

set first_name "u_fifo.g_group\[$group\].g_macro\[$first\].u_sram.u_macro"
set second_name "u_fifo.g_group\[$group\].g_macro\[$second\].u_sram.u_macro"
foreach name [list $first_name $second_name] {
    if {[string first "\\$name " $text] < 0} {
        puts stderr "bist_swap_macros: no instance $name in $netlist_file"
        exit 1
    }
}
set text [string map [list "\\$first_name " "\\$second_name " "\\$second_name " "\\$first_name "] $text]

set channel [open $output_file w]
puts -nonewline $channel $text
close $channel
puts "bist_swap_macros: macros [expr {4 * $group + $first}] and [expr {4 * $group + $second}] trade places"
