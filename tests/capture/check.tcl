# usage: tclsh check.tcl LOG EXIT_STATUS

if {[llength $argv] != 2} {
    puts stderr "usage: check.tcl LOG EXIT_STATUS"
    exit 2
}
lassign $argv log_file exit_status

set problems {}
if {$exit_status != 0} {
    lappend problems "the simulator exited with $exit_status"
}

set lines {}
if {[catch {open $log_file} channel]} {
    lappend problems "no log $log_file"
} else {
    foreach line [split [read $channel] \n] {
        if {[string match "CAPTURE *" $line]} {
            lappend lines $line
        }
    }
    close $channel
}

foreach line $lines {
    if {[regexp {^CAPTURE tile (\d) checked 512 mismatches 0 pass$} $line -> tile]} {
        set passed($tile) 1
    } elseif {[regexp {^CAPTURE (tile|FAIL|multicycle)} $line]} {
        lappend problems $line
    }
}
for {set tile 0} {$tile < 8} {incr tile} {
    if {![info exists passed($tile)]} {
        lappend problems "missing: tile $tile captured its bank data"
    }
}
if {[lindex $lines end] ne "CAPTURE PASS"} {
    lappend problems "missing: CAPTURE PASS as the last report line"
}

if {$problems ne {}} {
    puts "capture: FAIL"
    foreach problem $problems {
        puts "  $problem"
    }
    exit 1
}
puts "capture: pass, every tile's input register took the capture-edge bank data"
