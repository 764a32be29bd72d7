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
# The top's scan flops lie in the top block and in the macro channel below it. Each region is cut into 32 columns
# of equal count from west to east, and segment c takes column c of both, so that every segment runs the whole way
# from tile 0 to the north edge. Chain i enters tile 0 straight from scan_in[i], as in the RTL, runs down and back
# up through the tiles, and ends in top segment i, from tile 0's scan_up_out[i] north to scan_out[i].
source flow/sds/outline.tcl
set column_count $scan_segments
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
for {set chain 0} {$chain < $column_count} {incr chain} {
    set members [lsort -integer -increasing -index 1 $segment($chain)]
    set length [llength $members]
    lappend lengths $length
    set input_name "[plain_name $tile_0]/scan_up_out\[$chain\]"
    set output_name "scan_out\[$chain\]"
    set input_net [[$tile_0 findITerm "scan_up_out\[$chain\]"] getNet]
    set port [$block findBTerm $output_name]
    $port disconnect
    # In the RTL scan_out is tile 0's scan_up_out, so the net that the port leaves may keep the port's name, and a
    # reader of the DEF would take the tile's output and the latch below as two drivers of one net.
    if {[$input_net getName] eq $output_name} {
        $input_net rename "scan_top_in_$chain"
    }
    set output_net [odb::dbNet_create $block "scan_top_$chain"]
    $port connect $output_net
    set site [$port getBBox]
    set latch_x [expr {([$site xMin] + [$site xMax]) / 2}]
    set latch_y [ord::microns_to_dbu [expr {$die_height - $core_margin - 1.0}]]

    # A segment neither starts nor ends on a ring node flop, which runs on ring_clk outside test mode, so that the
    # tile's lockup latch before it and the latch after it stay in the core clock domain. Nor does it end on a
    # synchronizer stage, whose output must reach its next stage alone.
    set first 0
    while {$first < $length && ![on_core_clock [net_of [lindex $members $first 2] CLK]]} {
        incr first
    }
    if {$first == $length} {
        error "top segment $chain holds no core clock flop"
    }
    set members [concat [list [lindex $members $first]] [lreplace $members $first $first]]
    set end [expr {$length - 1}]
    while {$end > 0} {
        set inst [lindex $members $end 2]
        if {[on_core_clock [net_of $inst CLK]] && ![string match *sync_stage* [$inst getName]]} {
            break
        }
        incr end -1
    }
    if {$end == 0} {
        error "top segment $chain holds no flop that can end it"
    }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

    puts $chains "segment north $chain $input_name $output_name $length [expr {$length % 2}]"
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
    set latch_name "scan_lockup_top_$chain"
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
