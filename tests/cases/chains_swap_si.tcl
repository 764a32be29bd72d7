# usage: tclsh chains_swap_si.tcl NETLIST CHAIN_FILE OUTPUT
# swaps the SI connections of flops 40 and 90 of segment down 5

lassign $argv netlist_file chain_file output_file

set channel [open $chain_file]
set chains [read $channel]
close $channel
set start [string first "segment down 5 " $chains]
set names {}
foreach position {40 90} {
    regexp -start $start "\nflop $position (\\S+) " $chains -> name
    lappend names $name
}

set channel [open $netlist_file]
set text [read $channel]
close $channel

set nets {}
foreach name $names {
    set pattern "\\\\[regsub -all {[][$.\\]} $name {\\&}] +\\(\[^;\]*\\.SI\\((\[^()\]*)\\)"
    if {![regexp $pattern $text -> net]} {
        puts stderr "chains_swap_si: no SI pin found on $name"
        exit 1
    }
    lappend nets $net
}

foreach name $names net [lreverse $nets] {
    set pattern "(\\\\[regsub -all {[][$.\\]} $name {\\&}] +\\(\[^;\]*\\.SI\\()\[^()\]*(\\))"
    regsub $pattern $text "\\1$net\\2" text
}

set channel [open $output_file w]
puts -nonewline $channel $text
close $channel
puts "chains_swap_si: SI of [lindex $names 0] and [lindex $names 1] swapped ([join $nets { and }])"
