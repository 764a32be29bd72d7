# usage: tclsh check.tcl LOG EXIT_STATUS none
#        tclsh check.tcl LOG EXIT_STATUS MACRO BIT WORD VALUE
# WORD is a word address or "all"

if {[llength $argv] == 3 && [lindex $argv 2] eq "none"} {
    lassign $argv log_file exit_status
    set stuck_macro none
} elseif {[llength $argv] == 6} {
    lassign $argv log_file exit_status stuck_macro stuck_bit stuck_word stuck_value
} else {
    puts stderr "usage: check.tcl LOG EXIT_STATUS none | LOG EXIT_STATUS MACRO BIT WORD VALUE"
    exit 2
}

set idcode 15d50001
set run_cycles 2563
if {$stuck_macro eq "none"} {
    set expected_mask 0000
    set expected_address 00
    set case_name "no stuck bit"
} else {
    set expected_mask [format %04x [expr {1 << $stuck_macro}]]
    set expected_address 00
    if {$stuck_word ne "all"} {
        set expected_address [format %02x $stuck_word]
    }
    set case_name "macro $stuck_macro bit $stuck_bit word $stuck_word stuck at $stuck_value"
}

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
        } elseif {[string match "fakeram7_256x256: *" $line]} {
            lappend model_lines $line
        }
    }
    close $channel
}

# the model must hold exactly the named bit, and nothing in a fault-free run
if {$stuck_macro eq "none"} {
    foreach line $model_lines {
        lappend problems "the macro model reports a fault in a fault-free run: $line"
    }
} else {
    set words [expr {$stuck_word eq "all" ? "every word" : "words $stuck_word to $stuck_word"}]
    set pattern "^fakeram7_256x256: macro $stuck_macro \\(\[^)\]*\\) holds bit $stuck_bit of $words at $stuck_value\$"
    if {[llength $model_lines] != 1 || ![regexp $pattern [lindex $model_lines 0]]} {
        lappend problems "the macro model reports [llength $model_lines] faults, expected $case_name alone"
        foreach line $model_lines {
            lappend problems "  $line"
        }
    }
}

# every result line is parsed, and each must come exactly once
set results {
    idcode_reset {^BIST TAP IDCODE after reset value ([0-9a-f]{8})$}
    started {^BIST started at \d+$}
    running {^BIST status while running busy ([01]) done ([01]) refused ([01]) fail mask ([0-9a-f]{4}) first address ([0-9a-f]{2})$}
    idcode {^BIST TAP IDCODE instruction 2 value ([0-9a-f]{8}) length (-?\d+)$}
    bypass_f {^BIST TAP BYPASS instruction f captured ([01]) length (-?\d+)$}
    bypass_0 {^BIST TAP BYPASS instruction 0 captured ([01]) length (-?\d+)$}
    status {^BIST status busy ([01]) done ([01]) refused ([01]) fail mask ([0-9a-f]{4}) first address ([0-9a-f]{2}) at \d+$}
    ready {^BIST ready low for (\d+) cycles$}
    named {^BIST macro (\d+) named by fail mask ([0-9a-f]{4})$}
    passed {^BIST every macro passed, fail mask ([0-9a-f]{4})$}
    verdict {^BIST PASS$}
}
foreach {key pattern} $results {
    set count($key) 0
}
foreach line $lines {
    if {[string match "BIST FAIL *" $line]} {
        lappend problems $line
        continue
    }
    set parsed 0
    foreach {key pattern} $results {
        set fields [regexp -inline $pattern $line]
        if {$fields ne {}} {
            incr count($key)
            set value($key) [lrange $fields 1 end]
            set parsed 1
            break
        }
    }
    if {!$parsed} {
        lappend problems "unparsed: $line"
    }
}

set required {idcode_reset started running idcode bypass_f bypass_0 status ready verdict}
lappend required [expr {$stuck_macro eq "none" ? "passed" : "named"}]
foreach {key pattern} $results {
    set pattern [string trim $pattern {^$}]
    if {$key in $required && $count($key) == 0} {
        lappend problems "missing: $pattern"
    } elseif {$key in $required && $count($key) > 1} {
        lappend problems "$count($key) lines of $pattern, expected one"
    } elseif {$key ni $required && $count($key) != 0} {
        lappend problems "unexpected: $pattern"
    }
}

# measured values against the interface specification
proc compare {key expected what} {
    global count value problems
    if {$count($key) == 1 && $value($key) ne $expected} {
        lappend problems "$what reads $value($key), expected $expected"
    }
}
compare idcode_reset $idcode "IDCODE after Test-Logic-Reset"
compare running [list 1 0 0 0000 00] "status while running (busy done refused mask address)"
compare idcode [list $idcode 32] "IDCODE instruction 2 (value length)"
compare bypass_f {0 1} "BYPASS instruction f (captured length)"
compare bypass_0 {0 1} "BYPASS instruction 0 (captured length)"
compare status [list 0 1 0 $expected_mask $expected_address] "final status (busy done refused mask address)"
if {$count(ready) == 1 && [lindex $value(ready) 0] < $run_cycles} {
    lappend problems "ready low for $value(ready) cycles, a run takes $run_cycles"
}
if {$stuck_macro eq "none"} {
    compare passed $expected_mask "fault-free fail mask"
} else {
    compare named [list $stuck_macro $expected_mask] "named macro and mask"
}
if {$count(verdict) == 1 && [lindex $lines end] ne "BIST PASS"} {
    lappend problems "BIST PASS is not the last report line"
}

if {$problems ne {}} {
    puts "bist: FAIL, $case_name"
    foreach problem $problems {
        puts "  $problem"
    }
    exit 1
}
puts "bist: pass, $case_name, fail mask $expected_mask first address $expected_address, IDCODE $idcode, BYPASS 1 bit"
