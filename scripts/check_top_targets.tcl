# targets of the specification
set spec_top_layer M7
set spec_channel_um 10.0
set spec_macros 16
set spec_tiles 8
set spec_chains 32
set spec_length_spread 0.01
set lockup_master_pattern DLLx*
set scan_master_pattern SDFH*

set failures {}
proc fail {text} {
    lappend ::failures $text
}

proc input_file {variable} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        puts "FAIL $variable: no input [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]"
        exit 1
    }
    return $::env($variable)
}

set def_file [input_file CHECK_DEF]
set chains_file [input_file CHECK_CHAINS]
set tile_chains_file [input_file CHECK_TILE_CHAINS]
set tile_lef [input_file CHECK_TILE_LEF]

source flow/common/kit.tcl
set ::env(FLOW_NETLIST) $def_file
set ::env(FLOW_VIEWS) [file dirname $tile_lef]
source flow/sds/settings.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_lef $tile_lef
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source flow/sds/outline.tcl

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc layer_number {name} {
    [$::tech findLayer $name] getRoutingLevel
}

proc near {a b} {
    expr {abs($a - $b) < 0.001}
}

# outline
set die [$block getDieArea]
if {![near [microns [$die dx]] $die_width] || ![near [microns [$die dy]] $die_height]} {
    fail "die [microns [$die dx]] x [microns [$die dy]] um, the outline gives $die_width x $die_height um"
}
set core [$block getCoreArea]

# tiles and macros: place, orientation and status
# A west-column macro is mirrored (MY) so that its pins, on the left edge of the macro's own view, face the centre
# channel; the east column stands as drawn.
set tiles {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    set orient [$inst getOrient]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$master eq $tile_master} {
        if {![regexp {^g_tile\[(\d+)\]\.u_tile$} $name -> k] || $k >= $spec_tiles} {
            fail "tile instance $name"
            continue
        }
        lappend tiles $inst
        if {![near $x $tile_x] || ![near $y $tile_y($k)] || $orient ne "R0"} {
            fail "tile $k at ($x, $y) $orient, the outline gives ($tile_x, $tile_y($k)) R0"
        }
    } elseif {$master eq $macro_master} {
        if {![regexp {^u_fifo\.g_group\[(\d)\]\.g_macro\[(\d)\]\.u_sram\.} $name -> group member]} {
            fail "macro instance $name"
            continue
        }
        lappend macros $inst
        set row [expr {2 * $group + $member / 2}]
        if {$member % 2 == 0} {
            set want [list $macro_west_x $macro_row_y($row) MY]
        } else {
            set want [list $macro_east_x $macro_row_y($row) R0]
        }
        if {![near $x [lindex $want 0]] || ![near $y [lindex $want 1]] || $orient ne [lindex $want 2]} {
            fail "macro group $group member $member at ($x, $y) $orient, the floorplan gives ($want)"
        }

        # signal pins on the channel side of the macro
        set box [$inst getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        set toward_channel [expr {$member % 2 == 0 ? 1 : -1}]
        set away 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {$found && ($pin_x - $middle) * $toward_channel <= 0} {
                incr away
            }
        }
        if {$away} {
            fail "macro group $group member $member has $away signal pins away from the centre channel"
        }
    } else {
        fail "block $name of master [$master getName]"
    }
}
if {[llength $tiles] != $spec_tiles} {
    fail "[llength $tiles] tiles, target $spec_tiles"
}
if {[llength $macros] != $spec_macros} {
    fail "[llength $macros] fifo macros, target $spec_macros"
}

# channels between tiles, north to south
set boxes [lsort -real -decreasing -index 1 [lmap inst $tiles {
    set box [$inst getBBox]
    list [string map {\\ {}} [$inst getName]] [microns [$box yMin]] [microns [$box yMax]]
}]]
for {set index 1} {$index < [llength $boxes]} {incr index} {
    set channel_um [expr {[lindex $boxes $index-1 1] - [lindex $boxes $index 2]}]
    if {$channel_um > $spec_channel_um || $channel_um < 0} {
        fail [format "channel of %.2f um south of %s" $channel_um [lindex $boxes $index-1 0]]
    }
}

# keep-outs: the core margin, the macro halos and the blocks themselves
set keep_outs {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keep_outs [list [string map {\\ {}} [$inst getName]] \
        [expr {[microns [$box xMin]] - $macro_halo_x}] [expr {[microns [$box yMin]] - $macro_halo_y}] \
        [expr {[microns [$box xMax]] + $macro_halo_x}] [expr {[microns [$box yMax]] + $macro_halo_y}]]
}
foreach inst $tiles {
    set box [$inst getBBox]
    lappend keep_outs [list [string map {\\ {}} [$inst getName]] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set outside 0
set in_keep_out 0
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    incr cells
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    foreach keep_out $keep_outs {
        lassign $keep_out owner kx0 ky0 kx1 ky1
        if {$x0 < $kx1 - 0.001 && $x1 > $kx0 + 0.001 && $y0 < $ky1 - 0.001 && $y1 > $ky0 + 0.001} {
            incr in_keep_out
            if {$in_keep_out <= 5} {
                fail "[$inst getName] lies on the keep-out of $owner"
            }
            break
        }
    }
}
if {$outside} {
    fail "$outside cells lie in the keep-out ring outside the core"
}
if {$in_keep_out} {
    fail "$in_keep_out cells on macro halos or tiles in all"
}

# routing layers: signals up to M7, supplies on M8 and M9 too
if {[layer_number $max_routing_layer] > [layer_number $spec_top_layer]} {
    fail "routing goes up to $max_routing_layer"
}
foreach layer [concat $pin_layer_side $pin_layer_load $pin_layer_north] {
    if {[layer_number $layer] > [layer_number $spec_top_layer]} {
        fail "the settings put pins on $layer"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number $spec_top_layer]} {
                fail "signal net [$net getName] has a wire on [$layer getName]"
            }
        }
    }
}

# pins: banks west and rows east, each beside its own tile, rows in order
# from the north, every other port at the corner end, and none above M7
proc tile_of {y} {
    foreach box $::boxes {
        if {$y >= [lindex $box 1] && $y <= [lindex $box 2]} {
            return [regsub {^g_tile\[(\d+)\].*$} [lindex $box 0] {\1}]
        }
    }
    return -1
}
set die_west [microns [$die xMin]]
set die_east [microns [$die xMax]]
set tiles_north [lindex $boxes 0 2]
set row_places {}
set misplaced 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [string map {\\ {}} [$term getName]]
    set pins [$term getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[layer_number $layer] > [layer_number $spec_top_layer]} {
        fail "port $name on $layer"
    }
    if {[regexp {^ub_(rdata|addr|req)\[(\d+)\]$} $name -> kind bit]} {
        set bank [expr {$bit / [dict get {rdata 512 addr 14 req 1} $kind]}]
        set wrong [expr {abs($x - $die_west) > 0.5 || [tile_of $y] != $bank}]
    } elseif {[regexp {^row_(data|valid|swap)\[(\d+)\]$} $name -> kind bit]} {
        set row [expr {$kind eq "data" ? $bit / 16 : $bit}]
        set wrong [expr {abs($x - $die_east) > 0.5 || [tile_of $y] != $row / 32}]
        lappend row_places [list $row $y]
    } else {
        set wrong [expr {$y <= $tiles_north}]
    }
    if {$wrong} {
        incr misplaced
        if {$misplaced <= 5} {
            fail "port $name at ($x, $y) is not on its edge"
        }
    }
}
if {$misplaced} {
    fail "$misplaced ports misplaced in all"
}
set previous -1
foreach place [lsort -real -decreasing -index 1 $row_places] {
    if {[lindex $place 0] < $previous} {
        fail "row pins are not in row order from the north"
        break
    }
    set previous [lindex $place 0]
}
if {[llength $row_places] != 4608} {
    fail "[llength $row_places] row pins"
}

# scan: the net behind buffers and inverters, with its inversions
proc trace_back {net} {
    set inversions 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    list $net $inversions
}

proc source_net {net} {
    lindex [trace_back $net] 0
}

proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc pin_net {name} {
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin]} {
        set inst [find_instance $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
            return NULL
        }
        return [[$inst findITerm $pin] getNet]
    }
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} {
        return NULL
    }
    return [$term getNet]
}

# segments of a chain file: key {input output length flops lockup}
proc read_chains {file_name} {
    set channel [open $file_name]
    set segments {}
    set current ""
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^segment (\w+) (\d+) (\S+) (\S+) (\d+) [01]$} $line -> direction index input output length]} {
            set current "$direction $index"
            dict set segments $current [dict create input $input output $output length $length flops {} lockup ""]
        } elseif {$current ne "" && [regexp {^flop \d+ (\S+) [01]$} $line -> name]} {
            dict with segments $current {lappend flops $name}
        } elseif {$current ne "" && [regexp {^lockup (\S+)$} $line -> name]} {
            dict set segments $current lockup $name
        } else {
            fail "$file_name: unparsed line: $line"
        }
    }
    close $channel
    return $segments
}

set segments [read_chains $chains_file]
set tile_segments [read_chains $tile_chains_file]
if {[dict size $segments] != $spec_chains} {
    fail "[dict size $segments] top scan segments, target $spec_chains"
}
set chained {}
set lengths {}
for {set index 0} {$index < $spec_chains} {incr index} {
    if {![dict exists $segments "north $index"]} {
        fail "no top segment $index"
        continue
    }
    dict with segments "north $index" {}
    if {$input ne "g_tile\[0\].u_tile/scan_up_out\[$index\]" || $output ne "scan_out\[$index\]"} {
        fail "top segment $index runs from $input to $output"
    }
    if {$length != [llength $flops]} {
        fail "top segment $index lists [llength $flops] flops, not $length"
    }
    set previous [pin_net $input]
    if {$previous eq "NULL"} {
        fail "top segment $index: no net at $input"
        continue
    }
    set last ""
    foreach name $flops {
        set inst [find_instance $name]
        if {$inst eq "NULL" || ![string match $scan_master_pattern [[$inst getMaster] getName]]} {
            fail "top segment $index: $name is no scan flop"
            break
        }
        if {[source_net [[$inst findITerm SI] getNet]] ne [source_net $previous]} {
            fail "top segment $index: $name does not follow its predecessor"
            break
        }
        lappend chained $name
        set previous [[$inst findITerm QN] getNet]
        set last $inst
    }
    set latch [find_instance $lockup]
    if {$latch eq "NULL" || ![string match $lockup_master_pattern [[$latch getMaster] getName]]} {
        fail "top segment $index ends in no lockup latch"
        continue
    }
    if {[source_net [[$latch findITerm D] getNet]] ne [source_net $previous]} {
        fail "top segment $index: the lockup latch does not follow the last flop"
    }
    if {$last ne "" && [source_net [[$latch findITerm CLK] getNet]] ne [source_net [[$last findITerm CLK] getNet]]} {
        fail "top segment $index: the lockup latch is not clocked with the last flop"
    }
    set out_net [pin_net $output]
    if {$out_net eq "NULL" || [source_net $out_net] ne [[$latch findITerm Q] getNet]} {
        fail "top segment $index: the lockup latch does not drive $output"
    }
    set scan_in_net [pin_net "scan_in\[$index\]"]
    set tile_in_net [pin_net "g_tile\[0\].u_tile/scan_down_in\[$index\]"]
    if {$scan_in_net eq "NULL" || $tile_in_net eq "NULL" || [source_net $tile_in_net] ne $scan_in_net} {
        fail "scan_in\[$index\] does not reach tile 0's scan_down_in\[$index\]"
    }

    # whole chain: down and up through the eight tiles, then the top segment
    set chain_length $length
    foreach direction {down up} {
        if {[dict exists $tile_segments "$direction $index"]} {
            incr chain_length [expr {$spec_tiles * [dict get $tile_segments "$direction $index" length]}]
        } else {
            fail "no tile segment $direction $index"
        }
    }
    lappend lengths $chain_length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match $scan_master_pattern [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops != [llength $chained] || [llength [lsort -unique $chained]] != [llength $chained]} {
    fail "$scan_flops top scan flops, [llength $chained] places in the top segments"
}
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest > $shortest * (1 + $spec_length_spread)} {
        fail "chains of $shortest to $longest flops"
    }
    puts "chains: [llength $lengths] of $shortest to $longest flops"
}

puts "blocks: [llength $tiles] tiles, [llength $macros] fifo macros; cells $cells"
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "targets met"
