# usage: tclsh chains_swap_si.tcl NETLIST CHAIN_FILE OUTPUT [DIRECTION INDEX FIRST SECOND]
# swaps the SI connections of two flops of one segment, flops 40 and 90 of
# segment down 5 unless others are given

lassign $argv netlist_file chain_file output_file direction index first second
if {$direction eq ""} {
    lassign {down 5 40 90} direction index first second
}

set channel [open $chain_file]
set chains [read $channel]
close $channel
set start [string first "segment $direction $index " $chains]
if {$start < 0} {
    puts stderr "chains_swap_si: no segment $direction $index in $chain_file"
    exit 1
}
set names {}
foreach position [list $first $second] {
    if {![regexp -start $start "\nflop $position (\\S+) " $chains -> name]} {
        puts stderr "chains_swap_si: no flop $position in segment $direction $index"
        exit 1
    }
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
