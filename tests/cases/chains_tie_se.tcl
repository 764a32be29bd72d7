# usage: tclsh chains_tie_se.tcl NETLIST CHAIN_FILE OUTPUT [DIRECTION INDEX POSITION]
# ties the SE pin of one flop low, flop 100 of segment up 7 unless another is
# given, which leaves the SI and QN connections as listed

lassign $argv netlist_file chain_file output_file direction index position
if {$direction eq ""} {
    lassign {up 7 100} direction index position
}

set channel [open $chain_file]
set chains [read $channel]
close $channel
set start [string first "segment $direction $index " $chains]
if {$start < 0 || ![regexp -start $start "\nflop $position (\\S+) " $chains -> name]} {
    puts stderr "chains_tie_se: no flop $position in segment $direction $index of $chain_file"
    exit 1
}

set channel [open $netlist_file]
set text [read $channel]
close $channel

set pattern "(\\\\[regsub -all {[][$.\\]} $name {\\&}] +\\(\[^;\]*\\.SE\\()\[^()\]*(\\))"
if {![regsub $pattern $text "\\1case_low\\2" text]} {
    puts stderr "chains_tie_se: no SE pin found on $name"
    exit 1
}
regsub {\n\s*wire } $text "\n wire case_low;\n TIELOx1_ASAP7_75t_R case_tie (.L(case_low));\n wire " text

set channel [open $output_file w]
puts -nonewline $channel $text
close $channel
puts "chains_tie_se: SE of $name tied low"
