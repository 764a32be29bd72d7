set channel [open [lindex $argv 0]]
set text [read $channel]
close $channel

set cells 0
set registers 0
set latches 0
set clock_gates 0
array set flavour {L 0 R 0 SL 0}
foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:L|R|SL))\s} $text] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    incr cells
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt
    incr flavour($vt)
    if {[regexp {^(DFF|SDF)} $master]} {
        incr registers
    } elseif {[regexp {^(DLL|DHL)} $master]} {
        incr latches
    } elseif {[regexp {^ICG} $master]} {
        incr clock_gates
    }
}

puts "cells $cells"
puts "registers $registers"
puts "latches $latches"
puts "clock_gates $clock_gates"
foreach vt {L R SL} {
    puts [format "flavour_%s %d %.1f%%" $vt $flavour($vt) [expr {100.0 * $flavour($vt) / max($cells, 1)}]]
}
