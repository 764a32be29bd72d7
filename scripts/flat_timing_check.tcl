# usage: tclsh flat_timing_check.tcl SKEW_LIMIT_PS REPORT...

set skew_limit [lindex $argv 0]
set reports [lrange $argv 1 end]
if {![string is double -strict $skew_limit] || ![llength $reports]} {
    puts stderr "usage: flat_timing_check.tcl SKEW_LIMIT_PS REPORT..."
    exit 2
}

set problems {}
set rows {}
foreach report $reports {
    set name [file rootname [file tail $report]]
    if {[catch {open $report} channel]} {
        lappend problems "$name: no report"
        continue
    }
    set text [read $channel]
    close $channel

    set fields {}
    foreach {key pattern} {
        setup {^setup worst (-?[0-9.]+) tns (-?[0-9.]+)$}
        hold {^hold worst (-?[0-9.]+) tns (-?[0-9.]+)$}
        registers {^register paths setup worst (-?[0-9.]+) hold worst (-?[0-9.]+)$}
        parasitics {^parasitics (.+)$}
        clocks {^clocks (\S+)$}
        budgets {^port budgets read as sign-off reads them: (\d+) delays with a reference pin}
    } {
        if {![regexp -line $pattern $text -> first second]} {
            lappend problems "$name: no $key line"
            continue
        }
        dict set fields $key [list $first [expr {[info exists second] ? $second : ""}]]
        unset -nocomplain second
    }
    if {![regexp -line {^end of report$} $text]} {
        lappend problems "$name: report ends early"
    }
    if {[dict size $fields] != 6} {
        continue
    }
    lassign [dict get $fields setup] setup_worst setup_tns
    lassign [dict get $fields hold] hold_worst hold_tns
    lassign [dict get $fields registers] register_setup register_hold
    if {$setup_worst < 0} {
        lappend problems "$name: setup slack $setup_worst ps"
    }
    if {$hold_worst < 0} {
        lappend problems "$name: hold slack $hold_worst ps"
    }
    if {[lindex [dict get $fields parasitics] 0] eq "none"} {
        lappend problems "$name: timed without parasitics"
    }
    if {[lindex [dict get $fields budgets] 0] == 0} {
        lappend problems "$name: no port budget read from a reference pin"
    }

    set skew_text {}
    foreach {-> clock count rest} [regexp -all -line -inline {^port registers (\S+) count (\d+) (.*)$} $text] {
        if {[regexp {skew (-?[0-9.]+)$} $rest -> skew]} {
            lappend skew_text "$clock $skew"
            if {$skew > $skew_limit} {
                lappend problems "$name: $clock port registers spread $skew ps from the mean"
            }
        } else {
            lappend skew_text "$clock unmeasured"
            lappend problems "$name: $clock port skew unmeasured ([lindex [dict get $fields clocks] 0] clocks)"
        }
    }
    if {![llength $skew_text]} {
        lappend problems "$name: no port register lines"
    }
    lappend rows [format "%-12s %9.1f %10.1f %9.1f %10.1f %9.1f %9.1f  %s" $name $setup_worst $setup_tns $hold_worst \
        $hold_tns $register_setup $register_hold [join $skew_text ", "]]
}

puts [format "%-12s %9s %10s %9s %10s %9s %9s  %s" run setup_ps setup_tns hold_ps hold_tns reg_setup reg_hold \
    "port skew (ps)"]
foreach row $rows {
    puts $row
}
if {[llength $problems]} {
    puts "flat timing: FAIL"
    foreach problem $problems {
        puts "  $problem"
    }
    exit 1
}
puts "flat timing: pass"
