# usage: tclsh check.tcl LOG EXIT_STATUS STUCK_MACRO

if {[llength $argv] != 3} {
    puts stderr "usage: check.tcl LOG EXIT_STATUS STUCK_MACRO"
    exit 2
}
lassign $argv log_file exit_status stuck_macro

set problems {}
if {$exit_status != 0} {
    lappend problems "the simulator exited with $exit_status"
}

set lines {}
set model_lines {}
if {[catch {open $log_file} channel]} {
    lappend problems "no log $log_file"
} else {
    foreach line [split [read $channel] \n] {
        if {[string match "BIST *" $line]} {
            lappend lines $line
        } elseif {[string match "fakeram7_256x256: macro *" $line]} {
            lappend model_lines $line
        }
    }
    close $channel
}

# the model must have found exactly the named macro in the netlist
if {[llength $model_lines] != 1 || ![regexp "^fakeram7_256x256: macro $stuck_macro \\(" [lindex $model_lines 0]]} {
    lappend problems "the macro model reports [llength $model_lines] stuck macros, expected macro $stuck_macro alone"
}

set expected_mask [format %04x [expr {1 << $stuck_macro}]]
set named 0
foreach line $lines {
    if {[regexp {^BIST FAIL} $line]} {
        lappend problems $line
    } elseif {[regexp {^BIST status busy 0 done 1 refused 0 fail mask ([0-9a-f]{4}) first address 00 } $line -> mask]} {
        if {$mask ne $expected_mask} {
            lappend problems "fail mask $mask, expected $expected_mask"
        }
    } elseif {[regexp {^BIST macro (\d+) named by fail mask ([0-9a-f]{4})$} $line -> macro mask]} {
        if {$macro == $stuck_macro && $mask eq $expected_mask} {
            set named 1
        }
    }
}
if {!$named} {
    lappend problems "missing: BIST macro $stuck_macro named by fail mask $expected_mask"
}
if {[lindex $lines end] ne "BIST PASS"} {
    lappend problems "missing: BIST PASS as the last report line"
}

if {$problems ne {}} {
    puts "bist: FAIL"
    foreach problem $problems {
        puts "  $problem"
    }
    exit 1
}
puts "bist: pass, March C- through the TAP named macro $stuck_macro alone (mask $expected_mask)"
