# targets of the specification
set spec_utilization 58.0
set spec_top_layer M6
set spec_slvt_share 28.0
set spec_segments 64
set spec_length_spread 0.01
set spec_enable_fanout 64
set lockup_master_pattern DLLx*
set scan_master_pattern SDFH*

set failures {}
proc fail {text} {
    lappend ::failures $text
}

source flow/common/kit.tcl
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/sds_tile/settings.tcl"}]
source $settings

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc layer_number {name} {
    [$::tech findLayer $name] getRoutingLevel
}

# the net behind a chain of buffers and inverters, and the number of
# inversions on the way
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

# the net behind buffers, marked where an odd number of inverters stands
# between
proc source_net {net} {
    lassign [trace_back $net] source inversions
    if {$inversions % 2} {
        return "inverted $source"
    }
    return $source
}

proc pin_source {inst pin} {
    source_net [[$inst findITerm $pin] getNet]
}

proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# outline and keep-out ring
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set margins [list [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$core yMin] - [$die yMin]}]] \
    [microns [expr {[$die xMax] - [$core xMax]}]] [microns [expr {[$die yMax] - [$core yMax]}]]]
foreach margin $margins {
    if {abs($margin - $core_margin) > 0.001} {
        fail "core margin $margin um, settings give $core_margin um"
    }
}
set expected_width [expr {$core_sites * $kit_site_width + 2 * $core_margin}]
set expected_height [expr {$core_rows * $kit_row_height + 2 * $core_margin}]
if {abs([microns [$die dx]] - $expected_width) > 0.001 || abs([microns [$die dy]] - $expected_height) > 0.001} {
    fail "die [microns [$die dx]] x [microns [$die dy]] um, settings give $expected_width x $expected_height um"
}

set cell_area 0.0
set cells 0
set slvt 0
set outside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![regexp {^TAPCELL} $name]} {
        incr cells
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
}
if {$outside} {
    fail "$outside cells lie in the keep-out ring outside the core"
}

# utilization: placement plus the settings' reserve for tree and hold
# buffers must land on the routed target
set utilization [expr {100.0 * $cell_area / $core_area}]
set projected [expr {$utilization + $tree_and_hold_reserve}]
if {$projected > $spec_utilization + 1.0 || $projected < $spec_utilization - 4.0} {
    fail [format "utilization %.1f%% placed, %.1f%% with the reserve, target %.1f%%" $utilization $projected $spec_utilization]
}
if {$target_utilization != $spec_utilization} {
    fail "settings aim at $target_utilization% utilization"
}
set slvt_share [expr {100.0 * $slvt / $cells}]
if {$slvt_share > $spec_slvt_share} {
    fail [format "SLVT share %.1f%% of cells" $slvt_share]
}

# routing layers
if {[layer_number $max_routing_layer] > [layer_number $spec_top_layer]} {
    fail "routing goes up to $max_routing_layer"
}
foreach layer [list $pin_layer_side $pin_layer_end $strap_layer $pin_strap_layer] {
    if {[layer_number $layer] > [layer_number $spec_top_layer]} {
        fail "the settings use $layer"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number $spec_top_layer]} {
                fail "supply wire of [$net getName] on [$layer getName]"
            }
        }
    }
}

# pins: side, layer and order
proc pin_place {term} {
    set pins [$term getBPins]
    if {![llength $pins]} {
        return {}
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]
}

proc side_of {x y} {
    set die $::die
    if {$x <= [$die xMin] + 200} {return west}
    if {$x >= [$die xMax] - 200} {return east}
    if {$y <= [$die yMin] + 200} {return south}
    if {$y >= [$die yMax] - 200} {return north}
    return inside
}

set power_pin_layers {}
set places {}
foreach term [$block getBTerms] {
    set name [string map {\\ {}} [$term getName]]
    if {[$term getSigType] in {POWER GROUND}} {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend power_pin_layers [[$box getTechLayer] getName]
            }
        }
        continue
    }
    set place [pin_place $term]
    if {![llength $place]} {
        fail "port $name has no pin"
        continue
    }
    lassign $place x y layer
    dict set places $name [list $x $y $layer [side_of $x $y]]
    if {[layer_number $layer] > [layer_number $spec_top_layer]} {
        fail "port $name on $layer"
    }
}
if {[lsort -unique $power_pin_layers] ne [list $pin_strap_layer]} {
    fail "supply pins on [lsort -unique $power_pin_layers], settings give $pin_strap_layer"
}

proc expect_side {pattern side} {
    foreach name [dict keys $::places $pattern] {
        set found [lindex [dict get $::places $name] 3]
        if {$found ne $side} {
            fail "$name on the $found edge, not $side"
        }
    }
}
foreach pattern {ub_*} {expect_side $pattern west}
foreach pattern {row_*} {expect_side $pattern east}
foreach pattern {core_clk rst_in scan_en_in cmd_in_* scan_down_in* scan_up_out*} {expect_side $pattern north}
foreach pattern {cmd_out_* scan_down_out* scan_up_in*} {expect_side $pattern south}
if {[dict size $places] != [llength [dict keys $places {[a-z]*}]]} {
    fail "ports outside the expected names"
}

# rows in order from the north: data bits, then valid and swap
set expected_east {}
for {set row 0} {$row < 32} {incr row} {
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend expected_east "row_data\[[expr {16 * $row + $bit}]\]"
    }
    lappend expected_east "row_valid\[$row\]" "row_swap\[$row\]"
}
set east [lmap name [dict keys $places row_*] {list [lindex [dict get $places $name] 1] $name}]
set east_order [lmap entry [lsort -integer -decreasing -index 0 $east] {lindex $entry 1}]
if {$east_order ne $expected_east} {
    fail "row pins are not in row order from the north"
}

# stacked tiles: each south pin lies under its north partner
set partners {cmd_in_valid cmd_out_valid}
for {set bit 0} {$bit < 42} {incr bit} {
    lappend partners "cmd_in_data\[$bit\]" "cmd_out_data\[$bit\]"
}
for {set segment 0} {$segment < 32} {incr segment} {
    lappend partners "scan_down_in\[$segment\]" "scan_down_out\[$segment\]"
    lappend partners "scan_up_out\[$segment\]" "scan_up_in\[$segment\]"
}
foreach {north south} $partners {
    if {![dict exists $places $north] || ![dict exists $places $south]} {
        fail "no pin for $north or $south"
    } elseif {[lindex [dict get $places $north] 0] != [lindex [dict get $places $south] 0]} {
        fail "$south does not lie under $north"
    }
}

# scan chains
if {![file exists $::env(CHECK_CHAINS)]} {
    fail "no chain definitions at $::env(CHECK_CHAINS)"
} else {
    set channel [open $::env(CHECK_CHAINS)]
    set segments {}
    set chained {}
    set current ""
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        switch [lindex $line 0] {
            segment {
                lassign $line - direction index input output length
                set current "$direction $index"
                dict set segments $current [dict create input $input output $output length $length flops {} lockup ""]
            }
            flop {
                dict with segments $current {lappend flops [lindex $line 2]}
                lappend chained [lindex $line 2]
            }
            lockup {
                dict set segments $current lockup [lindex $line 1]
            }
            default {
                fail "unreadable chain line: $line"
            }
        }
    }
    close $channel

    if {[dict size $segments] != $spec_segments} {
        fail "[dict size $segments] scan segments, target $spec_segments"
    }
    set lengths [lmap {key segment} $segments {llength [dict get $segment flops]}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 1 || $longest > $shortest * (1 + $spec_length_spread)} {
        fail "segment lengths from $shortest to $longest"
    }

    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match $scan_master_pattern [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    if {$scan_flops != [llength $chained] || [llength [lsort -unique $chained]] != [llength $chained]} {
        fail "$scan_flops scan flops, [llength $chained] chain places"
    }

    dict for {key segment} $segments {
        dict with segment {}
        if {$length != [llength $flops]} {
            fail "segment $key lists [llength $flops] flops, not $length"
        }
        set previous [$block findNet $input]
        if {$previous eq "NULL"} {
            fail "segment $key: no net $input"
            continue
        }
        foreach name $flops {
            set inst [find_instance $name]
            if {$inst eq "NULL" || ![string match $scan_master_pattern [[$inst getMaster] getName]]} {
                fail "segment $key: $name is no scan flop"
                break
            }
            if {[pin_source $inst SI] ne [source_net $previous]} {
                fail "segment $key: $name does not follow its predecessor"
                break
            }
            set previous [[$inst findITerm QN] getNet]
        }
        set latch [find_instance $lockup]
        if {$latch eq "NULL" || ![string match $lockup_master_pattern [[$latch getMaster] getName]]} {
            fail "segment $key ends in no lockup latch"
            continue
        }
        if {[pin_source $latch D] ne [source_net $previous]} {
            fail "segment $key: the lockup latch does not follow the last flop"
        }
        if {[pin_source $latch CLK] ne [pin_source $inst CLK]} {
            fail "segment $key: the lockup latch is not clocked with the last flop"
        }
        set out_net [$block findNet $output]
        if {$out_net eq "NULL" || [source_net $out_net] ne [[$latch findITerm Q] getNet]} {
            fail "segment $key: the lockup latch does not drive $output"
        }
    }
}

# scan enable from the enable stage's inverted output, through one
# inversion and a tree of buffers
proc load_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

set enable_roots {}
set widest 0
foreach inst [$block getInsts] {
    if {![string match $scan_master_pattern [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    set widest [expr {max($widest, [llength [load_of $net]])}]
    lassign [trace_back $net] root inversions
    dict set enable_roots "[$root getName] [expr {$inversions % 2}]" 1
}
set stage [lindex [lmap inst [$block getInsts] {
    expr {[string match "$scan_enable_stage*" [$inst getName]] ? $inst : [continue]}
}] 0]
if {$stage eq "" || [dict keys $enable_roots] ne [list "[[[$stage findITerm QN] getNet] getName] 1"]} {
    fail "scan enable does not come from $scan_enable_stage alone: [dict keys $enable_roots]"
}
if {$widest > $spec_enable_fanout} {
    fail "a scan enable net drives $widest pins"
}

puts [format "utilization %.1f%% placed, %.1f%% with the reserve" $utilization $projected]
puts [format "SLVT share %.1f%% of %d cells" $slvt_share $cells]
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "targets met"
