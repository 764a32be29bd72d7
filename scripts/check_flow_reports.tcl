lassign $argv folder
set modes [lrange $argv 1 end]
set failures {}

proc fail {text} {
    lappend ::failures $text
}

proc read_lines {file} {
    if {![file exists $file]} {
        fail "missing report $file"
        return {}
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    return $lines
}

foreach mode $modes {
    # the constraint check prints nothing when it finds no gap
    foreach line [read_lines $folder/${mode}_setup.rpt] {
        if {[string trim $line] ne ""} {
            fail "$mode constraints: $line"
        }
    }

    set expected {mode unmatched_queries setup_wns_ps setup_tns_ps hold_wns_ps}
    if {$mode eq "func"} {
        lappend expected placement grid_VDD grid_VSS
    }
    set seen {}
    foreach line [read_lines $folder/$mode.rpt] {
        set key [lindex $line 0]
        set value [lindex $line 1]
        switch -- $key {
            mode {
                if {$value ne $mode} {
                    fail "$mode: report is for mode $value"
                }
            }
            unmatched_queries {
                if {![string is integer -strict $value]} {
                    fail "$mode: unreadable line: $line"
                } elseif {$value != 0} {
                    fail "$mode: $value constraint queries matched nothing"
                }
            }
            unmatched {
                fail "$mode: query matched nothing: [lrange $line 1 end]"
            }
            setup_wns_ps - setup_tns_ps - hold_wns_ps {
                if {![string is double -strict $value]} {
                    fail "$mode: unreadable line: $line"
                }
            }
            placement {
                if {$value ne "legal"} {
                    fail "placement is not legal, see $folder/placement_faults.rpt"
                }
            }
            grid_VDD - grid_VSS {
                if {$value ne "connected"} {
                    fail "supply [string range $key 5 end] is not connected, see $folder/$key.rpt"
                }
            }
            default {
                fail "$mode: unreadable line: $line"
            }
        }
        lappend seen $key
    }
    foreach key $expected {
        if {$key ni $seen} {
            fail "$mode: no $key in $folder/$mode.rpt"
        }
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "flow checks pass: [join $modes {, }]"
