# usage: tclsh final_check.tcl LOG EXIT_STATUS CHAIN_FILE

if {[llength $argv] != 3} {
    puts stderr "usage: final_check.tcl LOG EXIT_STATUS CHAIN_FILE"
    exit 2
}
lassign $argv log_file exit_status chain_file

set chain_count 32
set problems {}
if {$exit_status != 0} {
    lappend problems "the simulator exited with $exit_status"
}

# lengths and inversions that the definitions give
if {[catch {open $chain_file} channel]} {
    lappend problems "no chain definitions $chain_file"
} else {
    while {[gets $channel line] >= 0} {
        if {[regexp {^chain (\d+) \S+ \S+ (\d+) ([01])$} $line -> index length inverted]} {
            set listed($index) [list $length $inverted]
        }
    }
    close $channel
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
    if {[regexp {^CHAINS chain (\d+) length (\d+) inverted ([01]) one (\d+) zero (\d+) mismatches 0 moved 0 pass$} \
            $line -> index length inverted one zero]} {
        if {![info exists listed($index)] || $listed($index) ne [list $length $inverted]} {
            lappend problems "chain $index shifted as length $length inverted $inverted, against the definitions"
        } elseif {$one != $length || $zero != $length} {
            lappend problems $line
        } elseif {[info exists seen($index)]} {
            lappend problems "chain $index reported twice"
        } else {
            set seen($index) 1
            incr passed
        }
    } elseif {[regexp {^CHAINS (chain|FAIL)} $line]} {
        lappend problems $line
    }
}

for {set index 0} {$index < $chain_count} {incr index} {
    if {![info exists listed($index)]} {
        lappend problems "missing: chain $index in $chain_file"
    }
    if {![info exists seen($index)]} {
        lappend problems "missing: chain $index passed"
    }
}
if {[lindex $lines end] ne "CHAINS PASS"} {
    lappend problems "missing: CHAINS PASS as the last report line"
}

if {$problems ne {}} {
    puts "chains-final: FAIL"
    foreach problem $problems {
        puts "  $problem"
    }
    exit 1
}
puts "chains-final: pass, $passed chains shifted flushes of zeros, ones and 0011, a single one and a single zero"
