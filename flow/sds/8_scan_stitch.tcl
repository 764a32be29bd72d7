source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/sds/settings.tcl

open_top 7_global_place
set block [ord::get_db_block]
set db [ord::get_db]

# tile 0 ends of the chains
set tile_0 {}
foreach inst [$block getInsts] {
    if {[regexp {^g_tile\\?\[0\\?\]\.u_tile$} [$inst getName]]} {
        set tile_0 $inst
    }
}
if {$tile_0 eq {}} {
    error "tile 0 not found"
}

# top segments
# The top's scan flops lie in the top block and in the macro channel below it. Each region is cut into 64 columns
# of equal count from west to east, and segment c takes column c of both, so that every segment has flops at both
# ends of the run between the north edge and tile 0. Segment 2i is the first segment of chain i, from scan_in[i]
# south to tile 0's scan_down_in[i], and segment 2i+1 its last, from tile 0's scan_up_out[i] north to
# scan_out[i], which follows the order of tile 0's scan pins.
source flow/sds/outline.tcl
set column_count [expr {2 * $scan_segments}]
set north {}
set south {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    lassign [instance_center $inst] x y
    if {[ord::dbu_to_microns $y] >= $top_block_y} {
        lappend north [list $x $y $inst]
    } else {
        lappend south [list $x $y $inst]
    }
}
for {set column 0} {$column < $column_count} {incr column} {
    set segment($column) {}
}
# The north region gives its odd flops to the western columns and the south region to the eastern ones, so that
# no segment holds two more than another.
foreach region [list $north $south] side {west east} {
    set region [lsort -integer -index 0 $region]
    set base [expr {[llength $region] / $column_count}]
    set extra [expr {[llength $region] % $column_count}]
    set start 0
    for {set column 0} {$column < $column_count} {incr column} {
        set rank [expr {$side eq "west" ? $column : $column_count - 1 - $column}]
        set length [expr {$base + ($rank < $extra ? 1 : 0)}]
        lappend segment($column) {*}[lrange $region $start [expr {$start + $length - 1}]]
        incr start $length
    }
}

set core_clock [[$block findBTerm core_clk] getNet]

# core_clk itself, or the output of a clock gate on core_clk
proc on_core_clock {net} {
    global core_clock
    if {$net eq $core_clock} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [expr {[net_of [$iterm getInst] CLK] eq $core_clock}]
        }
    }
    return 0
}
set chains [open $build/scan_chains_top.txt w]
puts $chains "# segment DIRECTION INDEX INPUT OUTPUT LENGTH OUTPUT_INVERTED"
puts $chains "# flop POSITION INSTANCE INVERTED (QN against the segment input)"
puts $chains "# lockup INSTANCE"

set lengths {}
for {set column 0} {$column < $column_count} {incr column} {
    set members $segment($column)
    set length [llength $members]
    lappend lengths $length
    set chain [expr {$column / 2}]
    if {$column % 2 == 0} {
        set direction first
        set members [lsort -integer -decreasing -index 1 $members]
        set input_name "scan_in\[$chain\]"
        set output_name "[plain_name $tile_0]/scan_down_in\[$chain\]"
        set input_net [[$block findBTerm $input_name] getNet]
        set tile_pin [$tile_0 findITerm "scan_down_in\[$chain\]"]
        $tile_pin disconnect
        set output_net [odb::dbNet_create $block "scan_first_$chain"]
        $tile_pin connect $output_net
        set site [$tile_pin getBBox]
        set latch_x [expr {([$site xMin] + [$site xMax]) / 2}]
        set latch_y [expr {[$site yMax] + [ord::microns_to_dbu 1.0]}]
    } else {
        set direction last
        set members [lsort -integer -increasing -index 1 $members]
        set input_name "[plain_name $tile_0]/scan_up_out\[$chain\]"
        set output_name "scan_out\[$chain\]"
        set input_net [[$tile_0 findITerm "scan_up_out\[$chain\]"] getNet]
        set port [$block findBTerm $output_name]
        $port disconnect
        set output_net [odb::dbNet_create $block "scan_last_$chain"]
        $port connect $output_net
        set site [$port getBBox]
        set latch_x [expr {([$site xMin] + [$site xMax]) / 2}]
        set latch_y [ord::microns_to_dbu [expr {$die_height - $core_margin - 1.0}]]
    }

    # A segment never ends on a ring node flop, which runs on ring_clk outside test mode, so that its latch and
    # the pin after it stay in the core clock domain. Nor does it end on a synchronizer stage, whose output must
    # reach its next stage alone.
    set end [expr {[llength $members] - 1}]
    while {$end >= 0} {
        set inst [lindex $members $end 2]
        if {[on_core_clock [net_of $inst CLK]] && ![string match *sync_stage* [$inst getName]]} {
            break
        }
        incr end -1
    }
    if {$end < 0} {
        error "segment $direction $chain holds no flop that can end it"
    }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

    puts $chains "segment $direction $chain $input_name $output_name $length [expr {$length % 2}]"
    set previous $input_net
    set position 0
    foreach member $members {
        set inst [lindex $member 2]
        [$inst findITerm SI] connect $previous
        set previous [net_of $inst QN]
        incr position
        puts $chains "flop $position [plain_name $inst] [expr {$position % 2}]"
    }

    # lockup latch
    # The latch goes beside the pin that the segment ends on, on the clock of its last flop. The long wire from the
    # last flop then ends at a latch that borrows time, and only a short wire is left for the half cycle after it.
    set last [lindex $members end 2]
    set latch_name "scan_lockup_${direction}_$chain"
    set latch [odb::dbInst_create $block [$db findMaster $kit_lockup_latch] $latch_name]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [net_of $last CLK]
    [$latch findITerm Q] connect $output_net
    $latch setLocation $latch_x $latch_y
    $latch setPlacementStatus PLACED
    puts $chains "lockup $latch_name"
}
close $chains
puts "segment lengths: [lsort -integer -unique $lengths]"
global_connect

save_stage 8_scan_stitch
