# usage: tclsh join_scan_chains.tcl TOP_CHAINS TILE_CHAINS OUTPUT

proc fail {message} {
    puts stderr "scan chains: $message"
    exit 1
}

if {[llength $argv] != 3} {
    fail "usage: join_scan_chains.tcl TOP_CHAINS TILE_CHAINS OUTPUT"
}
lassign $argv top_file tile_file output_file

set chain_count 32
set tile_count 8

# segments of one level, keyed by direction and index
proc read_segments {file_name directions} {
    if {[catch {open $file_name} channel]} {
        fail "no chain definitions $file_name"
    }
    set segments {}
    set current ""
    set line_number 0
    while {[gets $channel line] >= 0} {
        incr line_number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^segment (\w+) (\d+) (\S+) (\S+) (\d+) ([01])$} $line -> direction index input output length inverted]} {
            if {$direction ni $directions} {
                fail "$file_name:$line_number: segment direction $direction"
            }
            set current "$direction $index"
            if {[dict exists $segments $current]} {
                fail "$file_name:$line_number: segment $current listed twice"
            }
            dict set segments $current [dict create input $input output $output length $length \
                inverted $inverted flops {} lockup ""]
        } elseif {[regexp {^flop (\d+) (\S+) ([01])$} $line -> position instance inverted]} {
            if {$current eq ""} {
                fail "$file_name:$line_number: flop before any segment"
            }
            set flops [dict get $segments $current flops]
            if {$position != [llength $flops] + 1} {
                fail "$file_name:$line_number: flop position $position out of order"
            }
            if {[dict get $segments $current lockup] ne ""} {
                fail "$file_name:$line_number: flop after the lockup latch"
            }
            dict set segments $current flops [linsert $flops end [list $instance $inverted]]
        } elseif {[regexp {^lockup (\S+)$} $line -> instance]} {
            if {$current eq ""} {
                fail "$file_name:$line_number: lockup before any segment"
            }
            if {[dict get $segments $current lockup] ne ""} {
                fail "$file_name:$line_number: second lockup latch in segment $current"
            }
            dict set segments $current lockup $instance
        } else {
            fail "$file_name:$line_number: unparsed line: $line"
        }
    }
    close $channel
    dict for {key segment} $segments {
        if {[llength [dict get $segment flops]] != [dict get $segment length]} {
            fail "$file_name: segment $key lists [llength [dict get $segment flops]] flops against its length"
        }
        if {[dict get $segment lockup] eq ""} {
            fail "$file_name: segment $key has no lockup latch"
        }
    }
    return $segments
}

set top_segments [read_segments $top_file {north}]
set tile_segments [read_segments $tile_file {down up}]

if {[dict size $top_segments] != $chain_count} {
    fail "$top_file: [dict size $top_segments] segments, expected $chain_count"
}
if {[dict size $tile_segments] != 2 * $chain_count} {
    fail "$tile_file: [dict size $tile_segments] segments, expected [expr {2 * $chain_count}]"
}

# port names that each segment must join
for {set index 0} {$index < $chain_count} {incr index} {
    if {![dict exists $top_segments "north $index"]} {
        fail "$top_file: no segment north $index"
    }
    set segment [dict get $top_segments "north $index"]
    if {[dict get $segment input] ne "g_tile\[0\].u_tile/scan_up_out\[$index\]"
            || [dict get $segment output] ne "scan_out\[$index\]"} {
        fail "$top_file: segment north $index does not run from tile 0's scan_up_out\[$index\] to scan_out\[$index\]"
    }
    foreach direction {down up} {
        if {![dict exists $tile_segments "$direction $index"]} {
            fail "$tile_file: no segment $direction $index"
        }
        set segment [dict get $tile_segments "$direction $index"]
        if {[dict get $segment input] ne "scan_${direction}_in\[$index\]"
                || [dict get $segment output] ne "scan_${direction}_out\[$index\]"} {
            fail "$tile_file: segment $direction $index does not run from scan_${direction}_in\[$index\]\
                to scan_${direction}_out\[$index\]"
        }
    }
}

set channel [open $output_file.tmp w]
puts $channel "# chain INDEX SCAN_IN SCAN_OUT LENGTH OUTPUT_INVERTED"
puts $channel "# flop POSITION INSTANCE INVERTED (QN against scan_in)"
puts $channel "# lockup AFTER INSTANCE INVERTED (Q against scan_in)"

# shift and capture
puts $channel "design sds"
puts $channel "clock core_clk 10.0 5.0"
puts $channel "constant test_mode 1"
puts $channel "constant core_rst_n 1"
puts $channel "constant ring_rst_n 1"
puts $channel "constant trst_n 0"
puts $channel "constant tck 0"
puts $channel "enable scan_en 1 2"
puts $channel "scan_in_change 0.0 8.0"
puts $channel "scan_out_strobe 7.0 10.0"
puts $channel "capture 1.0 2 2"

# chains
# each runs down tiles 0 to 7, up tiles 7 to 0 and then through its top segment
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set parts {}
    for {set tile 0} {$tile < $tile_count} {incr tile} {
        lappend parts "g_tile\[$tile\].u_tile/" [dict get $tile_segments "down $index"]
    }
    for {set tile [expr {$tile_count - 1}]} {$tile >= 0} {incr tile -1} {
        lappend parts "g_tile\[$tile\].u_tile/" [dict get $tile_segments "up $index"]
    }
    lappend parts "" [dict get $top_segments "north $index"]

    set polarity 0
    set position 0
    set lines {}
    foreach {prefix segment} $parts {
        foreach flop [dict get $segment flops] {
            lassign $flop instance inverted
            incr position
            lappend lines "flop $position $prefix$instance [expr {$polarity ^ $inverted}]"
        }
        set polarity [expr {$polarity ^ [dict get $segment inverted]}]
        lappend lines "lockup $position $prefix[dict get $segment lockup] $polarity"
    }
    puts $channel "chain $index scan_in\[$index\] scan_out\[$index\] $position $polarity"
    puts $channel [join $lines \n]
    lappend lengths $position
}
close $channel
file rename -force $output_file.tmp $output_file

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan chains: %d chains of %d to %d flops (%.2f%% apart), %d lockup latches each, in %s" \
    $chain_count $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] \
    [expr {2 * $tile_count + 1}] $output_file]
