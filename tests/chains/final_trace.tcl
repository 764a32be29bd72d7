# usage: tclsh final_trace.tcl CHAIN_FILE TOP_NETLIST TILE_NETLIST OUTPUT_DIR

proc fail {message} {
    puts stderr "chains-final: $message"
    exit 1
}

if {[llength $argv] != 4} {
    fail "usage: final_trace.tcl CHAIN_FILE TOP_NETLIST TILE_NETLIST OUTPUT_DIR"
}
lassign $argv chain_file top_file tile_file output_dir

set chain_count 32
set tile_count 8

# chain definitions
if {[catch {open $chain_file} channel]} {
    fail "no chain definitions $chain_file"
}
set line_number 0
set current -1
set listed {}
while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) ([01])$} $line -> index scan_in scan_out length inverted]} {
        if {$index != [llength $listed]} {
            fail "$chain_file:$line_number: chain $index out of order"
        }
        set current $index
        lappend listed $line
        set chain($index) [dict create scan_in $scan_in scan_out $scan_out length $length inverted $inverted lines {}]
    } elseif {[regexp {^(flop|lockup) \d+ \S+ [01]$} $line]} {
        if {$current < 0} {
            fail "$chain_file:$line_number: $line before any chain"
        }
        dict lappend chain($current) lines $line
    } elseif {[regexp {^design (\S+)$} $line -> design]} {
    } elseif {[regexp {^clock core_clk (\d+\.\d+) (\d+\.\d+)$} $line -> period fall]} {
    } elseif {[regexp {^constant (\w+) ([01])$} $line -> port value]} {
        dict set constants $port $value
    } elseif {[regexp {^enable scan_en 1 (\d+)$} $line -> enable_stages]} {
    } elseif {[regexp {^scan_in_change (\d+\.\d+) (\d+\.\d+)$} $line -> change_from change_to]} {
    } elseif {[regexp {^scan_out_strobe (\d+\.\d+) (\d+\.\d+)$} $line -> strobe_from strobe_to]} {
    } elseif {[regexp {^capture (\d+\.\d+) (\d+) (\d+)$} $line]} {
    } else {
        fail "$chain_file:$line_number: unparsed line: $line"
    }
}
close $channel

foreach name {design period fall enable_stages change_to strobe_from strobe_to} {
    if {![info exists $name]} {
        fail "$chain_file: no shift procedure ($name)"
    }
}
if {$design ne "sds" || [llength $listed] != $chain_count} {
    fail "$chain_file: [llength $listed] chains of $design, expected $chain_count of sds"
}
if {!($fall < $strobe_from && $strobe_from < $change_to && $change_to < $period && $strobe_to == $period)} {
    fail "$chain_file: strobe and scan_in windows do not fit the shift cycle"
}
foreach {port value} {test_mode 1 core_rst_n 1 ring_rst_n 1 trst_n 0 tck 0} {
    if {![info exists constants] || ![dict exists $constants $port] || [dict get $constants $port] != $value} {
        fail "$chain_file: $port is not held at $value"
    }
}

# netlists
# driver(LEVEL,NET) is a cell and its output pin, a tile's output pin or an
# assignment. LEVEL is top or tile.
set output_pins {Y Q QN GCLK CON SN H L}
set scan_buses {scan_down_in scan_down_out scan_up_in scan_up_out}

proc read_netlist {file_name level module} {
    global driver cell_of pin_net tile_pin output_pins scan_buses scan_flop_count tile_count
    if {[catch {open $file_name} channel]} {
        fail "no netlist $file_name"
    }
    set text [read $channel]
    close $channel

    set modules [regexp -all -inline {\mmodule\s+(\w+)} $text]
    if {[llength $modules] != 2 || [lindex $modules 1] ne $module} {
        fail "$file_name: modules [lsort -unique $modules], expected $module alone"
    }

    set scan_flop_count($level) 0
    set cells 0
    foreach statement [split [string map {\n " "} $text] ";"] {
        if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$} $statement -> target source]} {
            set target [string trimleft $target "\\"]
            if {[info exists driver($level,$target)]} {
                fail "$file_name: net $target has two drivers"
            }
            set driver($level,$target) [list assign [string trimleft $source "\\"]]
            continue
        }
        if {[regexp {^\s*sds_tile\s+\\?(\S+)\s*\((.*)\)\s*$} $statement -> name pins]} {
            if {$level ne "top" || ![regexp {^g_tile\[(\d+)\]\.u_tile$} $name -> tile] || $tile >= $tile_count} {
                fail "$file_name: tile instance $name"
            }
            foreach bus $scan_buses {
                if {[regexp "\\.$bus\\s*\\(\\s*\\{(\[^{}\]*)\\}\\s*\\)" $pins -> nets]} {
                    set nets [lmap net [split $nets ","] {string trimleft [string trim $net] "\\"}]
                } elseif {[regexp "\\.$bus\\s*\\(\\s*(\[^(){}\\s\]+)\\s*\\)" $pins -> bus_net]} {
                    set nets {}
                    for {set bit 31} {$bit >= 0} {incr bit -1} {
                        lappend nets "[string trimleft $bus_net "\\"]\[$bit\]"
                    }
                } else {
                    fail "$file_name: tile $tile has no $bus connection"
                }
                if {[llength $nets] != 32} {
                    fail "$file_name: tile $tile $bus has [llength $nets] bits"
                }
                set bit 32
                foreach net $nets {
                    incr bit -1
                    set tile_pin($tile,$bus\[$bit\]) $net
                    if {[string match *_out $bus]} {
                        if {[info exists driver($level,$net)]} {
                            fail "$file_name: net $net has two drivers"
                        }
                        set driver($level,$net) [list tile $tile "$bus\[$bit\]"]
                    }
                }
            }
            continue
        }
        if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)\s*$} \
                $statement -> cell name pins]} {
            continue
        }
        incr cells
        set name [string trimleft $name "\\"]
        set cell_of($level,$name) $cell
        foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*([^()\s]*)\s*\)} $pins] {
            set net [string trimleft $net "\\"]
            set pin_net($level,$name,$pin) $net
            if {$pin in $output_pins} {
                if {[info exists driver($level,$net)]} {
                    fail "$file_name: net $net has two drivers"
                }
                set driver($level,$net) [list cell $name $pin]
            }
        }
        if {[string match SDF* $cell]} {
            incr scan_flop_count($level)
        }
    }
    if {$cells == 0} {
        fail "$file_name: no cell instances read"
    }
}

read_netlist $top_file top sds
read_netlist $tile_file tile sds_tile
for {set tile 0} {$tile < $tile_count} {incr tile} {
    if {![info exists tile_pin($tile,scan_down_in\[0\])]} {
        fail "$top_file: no tile $tile"
    }
}

# trace one chain back from scan_out, into a tile at its output pin and out
# again at its input pin
proc trace_chain {index} {
    global chain driver cell_of pin_net tile_pin
    set scan_in [dict get $chain($index) scan_in]
    set net [dict get $chain($index) scan_out]
    set tile -1
    set prefix ""
    set inversions 0
    set items {}
    set steps 0
    while {$tile >= 0 || $net ne $scan_in} {
        if {[incr steps] > 100000} {
            error "loop in the scan path"
        }
        set level [expr {$tile < 0 ? "top" : "tile"}]
        set where [expr {$tile < 0 ? "the top" : "tile $tile"}]
        if {$tile >= 0 && [regexp {^scan_(down|up)_in\[(\d+)\]$} $net -> direction bit]} {
            if {$bit != $index} {
                error "enters tile $tile at $net"
            }
            set net $tile_pin($tile,$net)
            set tile -1
            set prefix ""
            continue
        }
        if {![info exists driver($level,$net)]} {
            error "net $net has no driver in $where"
        }
        set source $driver($level,$net)
        switch [lindex $source 0] {
            assign {
                set net [lindex $source 1]
                continue
            }
            tile {
                lassign $source -> tile pin
                if {![regexp {^scan_(down|up)_out\[(\d+)\]$} $pin -> direction bit] || $bit != $index} {
                    error "leaves tile $tile at $pin"
                }
                set prefix "g_tile\[$tile\].u_tile/"
                set net $pin
                continue
            }
        }
        lassign $source -> name pin
        set cell $cell_of($level,$name)
        if {[regexp {^(BUF|HB)} $cell]} {
            set net $pin_net($level,$name,A)
        } elseif {[regexp {^(INV|CKINV)} $cell]} {
            incr inversions
            set net $pin_net($level,$name,A)
        } elseif {[string match DLL* $cell] && $pin eq "Q"} {
            lappend items [list lockup $prefix$name $inversions]
            set net $pin_net($level,$name,D)
        } elseif {[string match SDF* $cell] && $pin eq "QN"} {
            lappend items [list flop $prefix$name $inversions]
            incr inversions
            set net $pin_net($level,$name,SI)
        } else {
            error "$prefix$name ($cell) drives the scan path at $net in $where"
        }
    }

    # positions from scan_in, and polarity against it
    set lines {}
    set position 0
    foreach item [lreverse $items] {
        lassign $item kind name after
        if {$kind eq "flop"} {
            incr position
        }
        lappend lines "$kind $position $name [expr {($inversions - $after) % 2}]"
    }
    return [list $lines "chain $index $scan_in [dict get $chain($index) scan_out] $position [expr {$inversions % 2}]"]
}

set report {}
set mismatches 0
set traced_flops 0
set lockups 0
for {set index 0} {$index < $chain_count} {incr index} {
    if {[catch {trace_chain $index} result]} {
        lappend report "chain $index differs: $result"
        incr mismatches
        continue
    }
    lassign $result lines header
    set listed_lines [dict get $chain($index) lines]
    set problems {}
    if {$header ne [lindex $listed $index]} {
        lappend problems "traced '$header', listed '[lindex $listed $index]'"
    }
    for {set line 0} {$line < max([llength $lines], [llength $listed_lines])} {incr line} {
        if {[lindex $lines $line] ne [lindex $listed_lines $line]} {
            lappend problems "traced '[lindex $lines $line]', listed '[lindex $listed_lines $line]'"
            break
        }
    }
    set flops [llength [lsearch -all $lines "flop *"]]
    incr traced_flops $flops
    incr lockups [llength [lsearch -all $lines "lockup *"]]
    if {$problems eq {}} {
        lappend report "chain $index length $flops agrees"
    } else {
        incr mismatches
        lappend report "chain $index differs: [join $problems {; }]"
    }
}
set netlist_flops [expr {$scan_flop_count(top) + $tile_count * $scan_flop_count(tile)}]
lappend report "scan flops in the netlists $netlist_flops, on traced chains $traced_flops, lockup latches $lockups"
if {$traced_flops != $netlist_flops} {
    incr mismatches
}

file mkdir $output_dir
set channel [open $output_dir/trace.rpt w]
puts $channel [join $report \n]
close $channel

# chain table and shift timing for the bench
set channel [open $output_dir/chains.svh w]
puts $channel "localparam int CHAINS = $chain_count;"
puts $channel "localparam realtime PERIOD = ${period}ns;"
puts $channel "localparam realtime FALL = ${fall}ns;"
puts $channel "localparam realtime STROBE = ${strobe_from}ns;"
puts $channel "localparam realtime CHANGE = ${change_to}ns;"
puts $channel "localparam int ENABLE_STAGES = $enable_stages;"
set lengths {}
set inversions {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend lengths [dict get $chain($index) length]
    lappend inversions [dict get $chain($index) inverted]
}
puts $channel "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $channel "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $channel "localparam int INVERTED \[CHAINS\] = '{[join $inversions {, }]};"
close $channel

if {$mismatches > 0} {
    puts stderr [join [lsearch -all -inline -not $report "* agrees"] \n]
    fail "the netlists disagree with $chain_file, $mismatches findings in $output_dir/trace.rpt"
}
puts "chains-final: $chain_count chains, $traced_flops flops and $lockups lockup latches traced, the netlists agree with $chain_file"
