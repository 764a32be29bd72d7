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
        if {[string match "CHAINS *" $line]} {
            lappend lines $line
        }
    }
    close $channel
}

set passed 0
foreach line $lines {
    if {[regexp {^CHAINS segment (down|up) (\d+) length (\d+) one (\d+) zero (\d+) mismatches 0 early 0 pass$} \
            $line -> direction index length one zero]} {
        if {$one != $length || $zero != $length} {
            lappend problems $line
        } elseif {[info exists seen($direction,$index)]} {
            lappend problems "segment $direction $index reported twice"
        } else {
            set seen($direction,$index) 1
            incr passed
        }
    } elseif {[regexp {^CHAINS (segment|FAIL)} $line]} {
        lappend problems $line
    }
}

foreach direction {down up} {
    for {set index 0} {$index < 32} {incr index} {
        if {![info exists seen($direction,$index)]} {
            lappend problems "missing: segment $direction $index"
        }
    }
}
if {[lindex $lines end] ne "CHAINS PASS"} {
    lappend problems "missing: CHAINS PASS as the last report line"
}

if {$problems ne {}} {
    puts "chains: FAIL"
    foreach problem $problems {
        puts "  $problem"
    }
    exit 1
}
puts "chains: pass, $passed segments shifted a flush, a single one and a single zero"
