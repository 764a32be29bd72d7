# placed instances of a level by origin, from its routed netlist and DEF
# usage: tclsh scripts/placed_breakdown.tcl NETLIST DEF
lassign $argv netlist_file def_file
foreach file [list $netlist_file $def_file] {
    if {$file eq "" || ![file readable $file]} {
        puts stderr "placed breakdown: cannot read '$file'"
        exit 1
    }
}

set classes {logic scan_lockup port_buffer clock_tree scan_enable setup_and_limits hold block}
foreach class $classes {
    set count($class) 0
}
set channel [open $netlist_file]
set text [read $channel]
close $channel
foreach {line master name} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_]+)\s*\(} $text] {
    if {$master eq "module" || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master]} {
        incr count(block)
        continue
    }
    set name [string trimleft $name \\]
    switch -regexp -- $name {
        {^scan_lockup}                     { incr count(scan_lockup) }
        {^(input|output)[0-9]+$}           { incr count(port_buffer) }
        {^(clkbuf|clock_)}                 { incr count(clock_tree) }
        {^scan_enable}                     { incr count(scan_enable) }
        {^hold[0-9]+$}                     { incr count(hold) }
        {^(rebuffer|load_slew|max_length|max_cap|split|wire|gain)[0-9]+$} { incr count(setup_and_limits) }
        default                            { incr count(logic) }
    }
}
set total 0
foreach class $classes {
    incr total $count($class)
}
if {$total == 0} {
    puts stderr "placed breakdown: no instances found in $netlist_file"
    exit 1
}

set channel [open $def_file]
set taps 0
set fill 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*-\s+\S+\s+(TAPCELL\S*)} $line]} {
        incr taps
    } elseif {[regexp {^\s*-\s+\S+\s+(FILLER|DECAP)\S*} $line]} {
        incr fill
    }
}
close $channel

foreach class $classes {
    puts [format "%-18s %7d" $class $count($class)]
}
puts [format "%-18s %7d" taps $taps]
puts [format "%-18s %7d" placed_with_taps [expr {$total + $taps}]]
puts [format "%-18s %7d" fill_and_decap $fill]
