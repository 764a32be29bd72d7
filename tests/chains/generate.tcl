# usage: tclsh generate.tcl NETLIST CHAIN_FILE OUTPUT_DIR

proc fail {message} {
    puts stderr "chains: $message"
    exit 1
}

if {[llength $argv] != 3} {
    fail "usage: generate.tcl NETLIST CHAIN_FILE OUTPUT_DIR"
}
lassign $argv netlist_file chain_file output_dir

set segment_count 64
set chain_count 32

# chain definitions
set channel [open $chain_file]
set line_number 0
set segments {}
set current ""
while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^segment (down|up) (\d+) (\S+) (\S+) (\d+) ([01])$} $line -> direction index input output length inverted]} {
        set current "$direction $index"
        lappend segments $current
        set segment($current) [dict create direction $direction index $index input $input output $output \
            length $length inverted $inverted flops {} lockup ""]
    } elseif {[regexp {^flop (\d+) (\S+) ([01])$} $line -> position instance inverted]} {
        if {$current eq ""} {
            fail "$chain_file:$line_number: flop before any segment"
        }
        set flops [dict get $segment($current) flops]
        if {$position != [llength $flops] + 1} {
            fail "$chain_file:$line_number: flop position $position out of order"
        }
        dict lappend segment($current) flops [list $instance $inverted]
    } elseif {[regexp {^lockup (\S+)$} $line -> instance]} {
        if {$current eq ""} {
            fail "$chain_file:$line_number: lockup before any segment"
        }
        dict set segment($current) lockup $instance
    } else {
        fail "$chain_file:$line_number: unparsed line: $line"
    }
}
close $channel

if {[llength $segments] != $segment_count} {
    fail "$chain_file: [llength $segments] segments, expected $segment_count"
}
foreach direction {down up} {
    for {set index 0} {$index < $chain_count} {incr index} {
        if {![info exists "segment($direction $index)"]} {
            fail "$chain_file: no segment $direction $index"
        }
    }
}
foreach key $segments {
    set flops [dict get $segment($key) flops]
    if {[llength $flops] != [dict get $segment($key) length]} {
        fail "$chain_file: segment $key lists [llength $flops] flops against its length [dict get $segment($key) length]"
    }
    if {[dict get $segment($key) lockup] eq ""} {
        fail "$chain_file: segment $key has no lockup latch"
    }
}

# netlist
set channel [open $netlist_file]
set text [read $channel]
close $channel

set module_count [regexp -all {\mmodule\s} $text]
if {$module_count != 1} {
    fail "$netlist_file: $module_count modules, expected the flat tile alone"
}
if {[regexp {\massign\s} $text]} {
    fail "$netlist_file: assign statements are not traced"
}

set output_pins {Y Q QN GCLK CON SN H L}
set scan_flop_count 0
set statements [split [regsub -all {\n} $text " "] ";"]

foreach statement $statements {
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)\s*$} \
            $statement -> cell name pins]} {
        continue
    }
    set name [string trimleft $name "\\"]
    set cell_of($name) $cell
    foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*([^()\s]*)\s*\)} $pins] {
        set net [string trimleft $net "\\"]
        set pin_net($name,$pin) $net
        if {$pin in $output_pins} {
            if {[info exists driver($net)]} {
                fail "$netlist_file: net $net has two drivers"
            }
            set driver($net) [list $name $pin]
        }
    }
    if {[string match SDF* $cell]} {
        incr scan_flop_count
    }
}
if {[array size cell_of] == 0} {
    fail "$netlist_file: no cell instances read"
}

# trace every segment back from its output port
proc trace_segment {key} {
    global segment driver cell_of pin_net netlist_file
    set input [dict get $segment($key) input]
    set net [dict get $segment($key) output]
    set inversions 0
    set flops {}
    set lockup ""
    set steps 0
    while {$net ne $input} {
        if {[incr steps] > 100000} {
            fail "segment $key: loop in the scan path"
        }
        if {![info exists driver($net)]} {
            fail "segment $key: net $net has no driver in $netlist_file"
        }
        lassign $driver($net) name pin
        set cell $cell_of($name)
        if {[regexp {^(BUF|HB)} $cell]} {
            set net $pin_net($name,A)
        } elseif {[regexp {^(INV|CKINV)} $cell]} {
            incr inversions
            set net $pin_net($name,A)
        } elseif {[string match DLL* $cell]} {
            if {$lockup ne "" || $flops ne {}} {
                fail "segment $key: latch $name is not at the segment end"
            }
            set lockup $name
            set net $pin_net($name,D)
        } elseif {[string match SDF* $cell] && $pin eq "QN"} {
            set flops [linsert $flops 0 [list $name $inversions]]
            incr inversions
            set net $pin_net($name,SI)
        } else {
            fail "segment $key: $name ($cell) drives the scan path at $net"
        }
    }
    # turn inversions counted from the output into polarity against the input
    set traced {}
    foreach flop $flops {
        lassign $flop name after
        lappend traced [list $name [expr {($inversions - $after) % 2}]]
    }
    return [list $traced $lockup [expr {$inversions % 2}]]
}

set mismatches 0
set traced_flop_count 0
set report {}
foreach key $segments {
    lassign [trace_segment $key] traced lockup inverted
    set listed [dict get $segment($key) flops]
    set problems {}
    if {$lockup ne [dict get $segment($key) lockup]} {
        lappend problems "lockup $lockup, listed [dict get $segment($key) lockup]"
    }
    if {[llength $traced] != [llength $listed]} {
        lappend problems "[llength $traced] flops traced, [llength $listed] listed"
    }
    for {set position 0} {$position < min([llength $traced], [llength $listed])} {incr position} {
        if {[lindex $traced $position] ne [lindex $listed $position]} {
            lappend problems "position [expr {$position + 1}]: traced [lindex $traced $position],\
                listed [lindex $listed $position]"
            break
        }
    }
    if {$inverted != [dict get $segment($key) inverted]} {
        lappend problems "output inversion $inverted, listed [dict get $segment($key) inverted]"
    }
    incr traced_flop_count [llength $traced]
    if {$problems eq {}} {
        lappend report "segment $key length [llength $traced] inverted $inverted lockup $lockup agrees"
    } else {
        incr mismatches
        lappend report "segment $key differs: [join $problems {; }]"
    }
}
lappend report "scan flops in the netlist $scan_flop_count, on traced segments $traced_flop_count"
if {$traced_flop_count != $scan_flop_count} {
    incr mismatches
}

file mkdir $output_dir
set channel [open $output_dir/trace.rpt w]
puts $channel [join $report \n]
close $channel
if {$mismatches > 0} {
    puts stderr [join [lsearch -all -inline -not $report "* agrees"] \n]
    fail "the netlist disagrees with $chain_file in $mismatches places"
}

# netlist copy on the kit's RVT cell models, which are functionally equal to
# the other threshold flavours
set channel [open $output_dir/tile.v w]
puts -nonewline $channel [regsub -all {_ASAP7_75t_(L|SL)\M} $text _ASAP7_75t_R]
close $channel

# segment table for the bench
set channel [open $output_dir/segments.svh w]
puts $channel "localparam int SEGMENTS = $segment_count;"
set longest 0
foreach key $segments {
    set longest [expr {max($longest, [dict get $segment($key) length])}]
}
puts $channel "localparam int LONGEST_SEGMENT = $longest;"
foreach {name field} {SEGMENT_UP direction SEGMENT_INDEX index SEGMENT_LENGTH length SEGMENT_INVERTED inverted} {
    set values {}
    foreach key $segments {
        set value [dict get $segment($key) $field]
        if {$field eq "direction"} {
            set value [expr {$value eq "up"}]
        }
        lappend values $value
    }
    puts $channel "localparam int ${name} \[SEGMENTS\] = '{[join $values {, }]};"
}
close $channel

puts "chains: $segment_count segments and $traced_flop_count flops traced, the netlist agrees with $chain_file"
