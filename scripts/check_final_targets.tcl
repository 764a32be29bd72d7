package require json

# targets of the specification
set spec_tile_utilization 58.0
set spec_utilization_tolerance 1.0
set spec_channel_um 10.0
set spec_slvt_share 28.0
set spec_instances 224000
set spec_instance_tolerance 0.10
set spec_ir_pct 3.0
set spec_ir_power_factor 1.25

set failures {}
proc fail {text} {
    lappend ::failures $text
}
proc figure {text} {
    puts $text
}

proc input_file {variable} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        puts "FAIL $variable: no input [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]"
        exit 1
    }
    return $::env($variable)
}

set top_def [input_file CHECK_TOP_DEF]
set tile_def [input_file CHECK_TILE_DEF]
set tile_lef [input_file CHECK_TILE_LEF]

source flow/common/kit.tcl
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $kit_lef_dir/fakeram7_256x256.lef
read_lef $tile_lef
read_def $top_def
set db [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc counted {master} {
    expr {![regexp {^(FILLER|DECAP|TAPCELL)} $master]}
}

# tile: cells from its DEF, sized by their LEF
set channel [open $tile_def]
set tile_masters {}
set rows {}
set in_components 0
while {[gets $channel line] >= 0} {
    if {[regexp {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $line -> x y count step]} {
        lappend rows [list $x $y [expr {$x + $count * $step}]]
    } elseif {[regexp {^COMPONENTS} $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> master]} {
        dict incr tile_masters $master
    }
}
close $channel
if {![llength $rows] || ![dict size $tile_masters]} {
    puts "FAIL $tile_def: no rows or no components read"
    exit 1
}
set row_height [[$db findMaster TAPCELL_ASAP7_75t_L] getHeight]
set row_area 0.0
foreach row $rows {
    lassign $row x y end
    set row_area [expr {$row_area + [microns [expr {$end - $x}]] * [microns $row_height]}]
}

set tile_cells 0
set tile_slvt 0
set tile_cell_area 0.0
dict for {master count} $tile_masters {
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
        fail "tile master $master is in no LEF"
        continue
    }
    if {![regexp {^(FILLER|DECAP)} $master]} {
        set tile_cell_area [expr {$tile_cell_area + $count * [microns [$found getWidth]] * [microns [$found getHeight]]}]
    }
    if {[counted $master]} {
        incr tile_cells $count
        if {[string match *_SL $master]} {
            incr tile_slvt $count
        }
    }
}
set tile_utilization [expr {100.0 * $tile_cell_area / $row_area}]
figure [format "tile utilization %.1f%% (standard cells and taps over the core rows)" $tile_utilization]
if {abs($tile_utilization - $spec_tile_utilization) > $spec_utilization_tolerance} {
    fail [format "tile utilization %.1f%%, target %.1f%%" $tile_utilization $spec_tile_utilization]
}

# top cells and tiles
set tiles {}
set top_cells 0
set top_slvt 0
set macros 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sds_tile"} {
        lappend tiles $inst
    } elseif {[[$inst getMaster] isBlock]} {
        incr macros
    } elseif {[counted $master]} {
        incr top_cells
        if {[string match *_SL $master]} {
            incr top_slvt
        }
    }
}
if {[llength $tiles] != 8} {
    fail "[llength $tiles] tile instances in the top"
}

set instances [expr {$top_cells + $macros + [llength $tiles] * $tile_cells}]
figure "placed instances $instances (top $top_cells, macros $macros, tiles [llength $tiles] x $tile_cells)"
if {abs($instances - $spec_instances) > $spec_instance_tolerance * $spec_instances} {
    fail "placed instances $instances, about $spec_instances asked"
}
set slvt [expr {$top_slvt + [llength $tiles] * $tile_slvt}]
set slvt_share [expr {100.0 * $slvt / ($top_cells + [llength $tiles] * $tile_cells)}]
figure [format "SLVT share %.1f%% of cells (top %d, each tile %d)" $slvt_share $top_slvt $tile_slvt]
if {$slvt_share > $spec_slvt_share} {
    fail [format "SLVT share %.1f%%" $slvt_share]
}

# channels between tiles, north to south
set boxes [lsort -real -decreasing -index 1 [lmap inst $tiles {
    set box [$inst getBBox]
    list [string map {\\ {}} [$inst getName]] [microns [$box yMin]] [microns [$box yMax]] [microns [$box xMin]] [microns [$box xMax]]
}]]
set widest 0.0
for {set index 1} {$index < [llength $boxes]} {incr index} {
    set above [lindex $boxes $index-1]
    set below [lindex $boxes $index]
    set channel_um [expr {[lindex $above 1] - [lindex $below 2]}]
    set widest [expr {max($widest, $channel_um)}]
    if {$channel_um > $spec_channel_um || $channel_um < 0} {
        fail [format "channel of %.2f um between %s and %s" $channel_um [lindex $above 0] [lindex $below 0]]
    }
}
figure [format "widest channel between tiles %.2f um" $widest]

# pins: banks west and rows east, each opposite its own tile, rows in order
# from the north, and every other port north of the tiles
set die [$block getDieArea]
proc pin_place {term} {
    set pins [$term getBPins]
    if {![llength $pins]} {
        return {}
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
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
    set place [pin_place $term]
    if {![llength $place]} {
        fail "port $name has no pin"
        continue
    }
    lassign $place x y
    if {[regexp {^ub_(rdata|addr|req)\[(\d+)\]$} $name -> kind bit]} {
        set bank [expr {$bit / [dict get {rdata 512 addr 14 req 1} $kind]}]
        if {abs($x - $die_west) > 0.5 || [tile_of $y] != $bank} {
            incr misplaced
            if {$misplaced <= 5} {fail "$name is not on the west edge beside tile $bank"}
        }
    } elseif {[regexp {^row_(data|valid|swap)\[(\d+)\]$} $name -> kind bit]} {
        set row [expr {$kind eq "data" ? $bit / 16 : $bit}]
        if {abs($x - $die_east) > 0.5 || [tile_of $y] != $row / 32} {
            incr misplaced
            if {$misplaced <= 5} {fail "$name is not on the east edge beside tile [expr {$row / 32}]"}
        }
        lappend row_places [list $row $y $name]
    } elseif {$y <= $tiles_north} {
        incr misplaced
        if {$misplaced <= 5} {fail "$name lies beside the tiles, not at the corner end"}
    }
}
if {$misplaced} {
    fail "$misplaced ports misplaced in all"
}
set previous {}
set out_of_order 0
foreach place [lsort -real -decreasing -index 1 $row_places] {
    lassign $place row
    if {$previous ne "" && $row < $previous} {
        incr out_of_order
    }
    set previous $row
}
figure "row pins [llength $row_places], out of row order $out_of_order"
if {$out_of_order || [llength $row_places] != 4608} {
    fail "row pins not in row order from the north"
}

# static IR: the drops of both levels add, and scale with power
set ir_total 0.0
set ir_levels 0
foreach variable {CHECK_TOP_SIGNOFF CHECK_TILE_SIGNOFF} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        fail "$variable: no sign-off report, so static IR is unmeasured"
        continue
    }
    set channel [open $::env($variable)]
    set report [json::json2dict [read $channel]]
    close $channel
    if {![dict exists $report figures ir_drop_pct]} {
        fail "$::env($variable) holds no ir_drop_pct figure"
        continue
    }
    set drop [dict get $report figures ir_drop_pct]
    figure "static IR drop $drop% at workload power ($::env($variable))"
    set ir_total [expr {$ir_total + $drop}]
    incr ir_levels
}
if {$ir_levels == 2} {
    set ir_scaled [expr {$spec_ir_power_factor * $ir_total}]
    figure [format "static IR drop %.2f%% at %.2f times workload power, both levels" $ir_scaled $spec_ir_power_factor]
    if {$ir_scaled > $spec_ir_pct} {
        fail [format "static IR drop %.2f%% at %.2f times power" $ir_scaled $spec_ir_power_factor]
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "final targets met"
