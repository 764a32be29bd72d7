source flow/common/stage.tcl
source flow/sds/settings.tcl
source flow/sds/corners.tcl
source flow/sds/signoff_view.tcl
source flow/sds/threshold_eco.tcl
source flow/sds/latency_target.tcl
source tools/layout_hooks.tcl

# ECO on the filled layout, timed as sign-off times it
# The router's own timing put the second pass's last misses 10 to 30 ps away from sign-off's, so this stage reads
# sign-off's parasitics and reference registers of the same layout (see signoff_view.tcl). Setup ends get faster
# threshold twins, hold ends slower twins and then delay cells before the data pin. The margins cover the delay cells'
# new wires, which are timed here without parasitics.
set view $::env(FLOW_SIGNOFF_VIEW)
set setup_target 3.0
set hold_target 1.5
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
set swap_rounds 4
set hold_cell_rounds 2

# The ECO runs three times: the clock stages of the first pass move sign-off's reference registers, so the second
# pass reads sign-off's view of the first pass's layout, and the third (16_signoff_eco_3.tcl, no clock stages) that
# of the second's.
if {![info exists eco_stages]} {
    set eco_stages {16_fill 16_signoff_eco}
}
lassign $eco_stages eco_input eco_output
open_top $eco_input
set ::clock_tree_built 1
source $kit_rc
set_dont_use $kit_dont_use
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set timing_modes {func capture shift bist}
set signoff_eco_scenes {}
foreach mode $timing_modes {
    foreach corner $timing_corners {
        lappend signoff_eco_scenes ${mode}_$corner
    }
}
read_signoff_view $view $timing_modes $timing_corners
report_scenes ${eco_output}_before

# Port buffers are kept against removal from the placement on; a threshold twin keeps the buffer, so they are freed
# for the swaps alone.
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 0
            lappend port_buffers $inst
        }
    }
}
puts "port buffers freed for threshold swaps: [llength $port_buffers]"

set threshold_log {}
set setup_swaps [threshold_repair max $setup_target $hold_target $swap_rounds]
set hold_swaps [threshold_repair min $hold_target $setup_target $swap_rounds]
foreach inst $port_buffers {
    $inst setDoNotTouch 1
}
puts "threshold swaps: $setup_swaps for setup, $hold_swaps for hold"
report_scenes ${eco_output}_swaps

# slew and load limits, and setup ends that no threshold swap mends, get sized cells and buffers from the router's
# repairs, and hold ends left get delay cells; the new and resized cells are legalized with every other cell locked
remove_fillers
global_route -start_incremental

# clock latency target
# The top's taps get their last buffer stages here, where the clock is timed on sign-off's parasitics: the router's
# estimates put the top's branch about 100 ps earlier than sign-off does. The wires of the nets around the new stages
# are routed again.
set clock_pads [latency_target_pads $build/reports/${eco_output}_latency.rpt]
puts "clock latency stages: [llength $clock_pads]"
foreach name $clock_pads {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
report_scenes ${eco_output}_latency

# setup margin at the tiles' input pins
# The tile's timing model leaves out the derates on the tile's inner clock and data paths, which flat timing applies
# at both ends of a check. On the layouts of the flow of 84009f3 flat timing read ub_rdata[2915] into tile 5 at
# -19.0 ps where the top's sign-off read +3.8 ps: 5% of the tile's inner data path (253 ps, most of it the tile's own
# delay cells) and of its inner clock (142 ps), and 2.4 ps from flat timing's reference register. Hold reads worse
# flat by the same kind of sum. Setup ends at the tiles' input pins are therefore held tile_pin_margin over the
# setup target. The top's delay cells on such paths were placed for hold before the latency target moved the top's
# clock, and many are now surplus: that path had +100.6 ps of hold at FF. A delay cell on a path under the margin
# is taken out where the hold slack at the pins that it drove stays tile_pin_margin over the hold target in every
# scene once it is gone, and their slew under 250 ps; otherwise it is put back, and a later pass leaves it. Threshold swaps then work on the ends
# still under the margin. On the layouts of the flow of 8255e85 flat timing read each tile input pin's setup at most
# 27.7 ps (ub_rdata), 21.6 ps (scan_down_in) and 15.2 ps (cmd_in_data) below the top's sign-off, so the margin is the
# largest of these, rounded up.
set tile_pin_margin 30.0
set surplus_restored {}
set surplus_removed 0
set tile_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sds_tile" *] -filter "direction == input"]
if {![llength $tile_pins]} {
    error "no input pins of sds_tile instances"
}
set surplus_log [open $build/reports/${eco_output}_surplus_hold.rpt w]
set ends [find_timing_paths -to $tile_pins -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$setup_target + $tile_pin_margin}]]
puts $surplus_log "# setup ends at tile input pins under [expr {$setup_target + $tile_pin_margin}] ps: [llength $ends]"
set candidates {}
foreach end $ends {
    foreach name [path_instances $end] {
        if {[string match hold* $name] && ![string match hold_restored* $name] && $name ni $candidates} {
            lappend candidates $name
        }
    }
}
foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(HB|BUF)} $master]} {
        continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    if {![llength $loads]} {
        continue
    }
    lassign [$inst getLocation] x y
    set setup_before [instance_slack $name max]
    remove_buffers $name
    if {[$block findInst $name] ne "NULL"} {
        # the resizer keeps a buffer between two ports, on a port's net or under constraints
        puts $surplus_log "cannot remove $name $master"
        continue
    }
    set hold_after [tcl::mathfunc::min {*}[lmap pin $loads {get_property [get_pins $pin] slack_min}]]
    # a delay cell can also split a long wire, whose loads then see a slow edge without it
    set slew_after [tcl::mathfunc::max {*}[lmap pin $loads {get_property [get_pins $pin] slew_max}]]
    if {$hold_after >= $hold_target + $tile_pin_margin && $slew_after < 250.0} {
        incr surplus_removed
        puts $surplus_log [format "removed %s %s: setup %.1f ps before, hold %.1f ps after at %s" $name $master \
            $setup_before $hold_after [join $loads " "]]
        continue
    }
    set units [$block getDbUnitsPerMicron]
    set restored [insert_buffer -buffer_cell $master -load_pins [get_pins $loads] -buffer_name hold_restored \
        -net_name hold_restored_net -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]]
    set restored_name [get_full_name $restored]
    if {$restored_name eq "" || [$block findInst $restored_name] eq "NULL"} {
        error "the delay cell before $loads was not put back: '$restored_name'"
    }
    lappend surplus_restored $restored_name
    puts $surplus_log [format "kept %s %s (put back as %s): hold %.1f ps, slew %.1f ps without it" $name $master \
        $restored_name $hold_after $slew_after]
}
close $surplus_log
puts "surplus delay cells before tile pins: $surplus_removed removed, [llength $surplus_restored] put back"
set tile_pin_swaps [threshold_repair max [expr {$setup_target + $tile_pin_margin}] [expr {$hold_target + $tile_pin_margin}] \
    $swap_rounds $tile_pins]
puts "threshold swaps for the setup margin at tile pins: $tile_pin_swaps"
report_scenes ${eco_output}_surplus

# setup margin at the input ports
# The port budgets count from the register nearest the mean clock arrival. The top's sign-off finds it among the top's
# registers, and flat timing among the registers of both levels, whose mean the tiles' registers set. On the layouts
# of the flow of 8255e85 the top's registers came 5.5 ps (SS) and 3.8 ps (FF) before the tiles', and flat timing's
# reference register arrived late 7.1 ps (SS) and 4.0 ps (FF) after the top's, so every input port's setup read that
# much worse flat (dma_data into the FIFO's skid registers: +2.7 ps on the top's sign-off, -4.4 ps flat). Its early
# arrival came 3.9 ps (SS) and 3.1 ps (FF) later too, which flat timing reads as more hold at an input and less at an
# output. A latency stage is 15 to 30 ps, too coarse to move the top's mean by a few ps, so setup ends of paths from
# input ports are held input_port_margin over the setup target, the 7.1 ps rounded up with 3 ps for the mean's move
# from one layout to the next. Threshold swaps do it: these paths run through delay cells for hold, which held 22 to
# 35 ps at FF on the same layouts.
set input_port_margin 10.0
set input_ends {}
foreach end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$setup_target + $input_port_margin}]] {
    set name [get_full_name [$end pin]]
    if {[llength [get_pins -quiet $name]] && $name ni $input_ends} {
        lappend input_ends $name
    }
}
puts "setup ends from input ports under [expr {$setup_target + $input_port_margin}] ps: [llength $input_ends]"
set input_port_swaps 0
if {[llength $input_ends]} {
    set input_port_swaps [threshold_repair max [expr {$setup_target + $input_port_margin}] $hold_target $swap_rounds \
        [get_pins $input_ends]]
}
puts "threshold swaps for the setup margin at input ports: $input_port_swaps"
report_scenes ${eco_output}_inputs

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
report_check_types -max_slew -max_capacitance -violators > $build/reports/${eco_output}_before_electrical.rpt
set slew_buffers [buffer_wires_for_slew $setup_target]
puts "buffers on long wires for slew: [llength $slew_buffers]"
if {[worst_scene_slack max] < $setup_target} {
    repair_timing -setup -setup_margin $setup_target -sequence {vt_swap size buffer}
    report_scenes ${eco_output}_setup
}
set added [hold_cells_at_ends $hold_target $setup_target $hold_cells $hold_cell_rounds]
puts "delay cells at hold ends: [llength $added]"
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend changed $name
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]
              && [[$inst getMaster] getWidth] != [[[ord::get_db] findMaster [dict get $masters $name]] getWidth]} {
        lappend changed $name
    }
}
set changed [concat $changed $clock_pads $surplus_restored]
puts "new and resized cells placed again: [llength $changed]"
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
detailed_route \
    -output_drc $build/reports/${eco_output}_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -verbose 1
report_scenes ${eco_output}
report_check_types -max_slew -max_capacitance -violators > $build/reports/${eco_output}_electrical.rpt

# fill as in the fill stage
set fill_cells {}
foreach flavour $kit_flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

set changes [open $build/reports/${eco_output}_changes.rpt w]
puts $changes "# threshold swaps and delay cells of the sign-off view ECO (setup target $setup_target ps, hold target $hold_target ps)"
puts $changes "# $setup_swaps swaps for setup, $hold_swaps swaps for hold, [llength $added] delay cells, [llength $changed] new or resized cells in all"
foreach line $threshold_log {
    puts $changes $line
}
close $changes
save_stage $eco_output
save_def $eco_output
