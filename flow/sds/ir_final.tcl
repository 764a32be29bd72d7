source flow/common/stage.tcl

set out $::env(IR_OUT)
file mkdir $out
set supply 0.7
set scale $::env(IR_SCALE)

# typical corner, as sign-off takes for power and drop
foreach lib [concat [kit_libs TT] $::env(IR_LIBS)] {
    read_liberty $lib
}
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)
set block [ord::get_db_block]
set design [$block getName]

# wire resistance
# The platform leaves M8 and M9 without resistance, so they get the value that sign-off takes. These lines rescale
# the sheet resistance that the flow's databases hold. A design read from DEF holds none, and its drops then come
# out near zero, so such a database is refused.
if {[[[ord::get_db_tech] findLayer M1] getResistance] == 0} {
    error "$::env(IR_DB) holds no sheet resistance for M1"
}
source $kit_rc
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# sources
# The sources file holds, for each net, a list of points in the form of sign-off's [power] table. A point feeds
# the net's topmost metal within a square of 1 um.
set source [open $::env(IR_SOURCES)]
set net {}
while {[gets $source line] >= 0} {
    regexp {^sources\.(\w+) = } $line -> net
    foreach {-> x y} [regexp -all -inline {\["M\d", ([-0-9.]+), ([-0-9.]+)\]} $line] {
        lappend points($net) [list $x $y]
    }
}
close $source
foreach net {VDD VSS} {
    if {![info exists points($net)]} {
        error "$::env(IR_SOURCES) has no sources for $net"
    }
    set vsrc [open $out/$net.vsrc w]
    foreach point $points($net) {
        lassign $point x y
        puts $vsrc [format "%s, %s, 1, %s" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
    }
    close $vsrc
    puts "sources $net: [llength $points($net)] points"
}

# workload power
# A table is sign-off's list of instance power from the workload test, with names in plain form.
proc read_table {path} {
    set table [open $path]
    gets $table
    set powers {}
    while {[gets $table line] >= 0} {
        lassign [split $line \t] name cell internal switching leakage total
        dict set powers $name [list $cell $total]
    }
    close $table
    return $powers
}

# block and macro power
# A hardened block draws the scaled total of its own table, a fifo macro the fixed power of the target.
set block_power {}
foreach {master path} $::env(IR_BLOCK_TABLES) {
    set total 0.0
    dict for {name entry} [read_table $path] {
        set total [expr {$total + [lindex $entry 1]}]
    }
    dict set block_power $master [expr {$scale * $total}]
    puts [format "block %s: %.3f mW in its workload table, %.3f mW taken" $master [expr {$total * 1e3}] \
        [expr {$scale * $total * 1e3}]]
}
foreach {master power} $::env(IR_MACRO_POWER) {
    dict set block_power $master $power
}

# cells of this level
# Blocks and macros stand in the table with figures of their own, which are left out of the cells' total.
set workload [read_table $::env(IR_POWER)]
set workload_total 0.0
dict for {name entry} $workload {
    lassign $entry cell power
    if {![dict exists $block_power $cell]} {
        set workload_total [expr {$workload_total + $power}]
    }
}
set cells {}
set renamed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $block_power $master]} {
        continue
    }
    lappend cells $inst
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $workload $name] || [lindex [dict get $workload $name] 0] ne $master} {
        incr renamed
    }
}

# cell power
# Where the table names every cell of the database, each cell takes its own figure. A table from an earlier
# database gives only its total: one activity on every net then brings the cells to that total. Power is affine in
# the activity, so two trial values fix it.
set scene [lindex [sta::scenes] 0]
proc cells_power {activity} {
    global cells scene
    set_power_activity -global -activity $activity
    set total 0.0
    foreach inst $cells {
        set total [expr {$total + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]}]
    }
    return $total
}

if {$renamed == 0} {
    set method "each cell's own figure"
    foreach inst $cells {
        set cell_power($inst) [lindex [dict get $workload [string map {\\ {}} [$inst getName]]] 1]
    }
} else {
    set low [cells_power 0.1]
    set high [cells_power 0.3]
    set activity [expr {0.1 + 0.2 * ($workload_total - $low) / ($high - $low)}]
    if {$activity <= 0} {
        error [format "no activity gives the workload's %.3f mW: %.3f mW at 0.1" [expr {$workload_total * 1e3}] \
            [expr {$low * 1e3}]]
    }
    set calibrated [cells_power $activity]
    set method [format "activity %.4f on every net (%.3f mW at 0.1, %.3f mW at 0.3, %.3f mW at %.4f)" $activity \
        [expr {$low * 1e3}] [expr {$high * 1e3}] [expr {$calibrated * 1e3}] $activity]
    foreach inst $cells {
        set cell_power($inst) [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
    }
}

# instance power
set total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $block_power $master]} {
        set kind $master
        set power [dict get $block_power $master]
    } else {
        set kind cells
        set power [expr {$scale * $cell_power($inst)}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set kind_power($kind) [expr {[info exists kind_power($kind)] ? $kind_power($kind) + $power : $power}]
    incr kind_count($kind)
    set total [expr {$total + $power}]
}
set summary [open $out/power.rpt w]
puts $summary "design $design"
puts $summary "database $::env(IR_DB)"
puts $summary "workload table $::env(IR_POWER)"
puts $summary [format "cells: %.3f mW in the table, %d of %d not in it under their name and cell" \
    [expr {$workload_total * 1e3}] $renamed [llength $cells]]
puts $summary "cell power from $method, times $scale"
foreach kind [lsort [array names kind_power]] {
    puts $summary [format "%-20s %8d %10.3f mW" $kind $kind_count($kind) [expr {$kind_power($kind) * 1e3}]]
}
puts $summary [format "%-20s %8d %10.3f mW" total [llength [$block getInsts]] [expr {$total * 1e3}]]
close $summary
puts [read [set file [open $out/power.rpt]]]
close $file

# feeds of the hardened blocks
# The V6 cuts of this level that land on a block's M6 pin straps are the points where the block is fed. Only the
# points that every copy of the block shares are written, in the block's own coordinates.
set feed_master $::env(IR_FEED_MASTER)
if {$feed_master ne ""} {
    set copies {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $feed_master} {
            if {[$inst getOrient] ne "R0"} {
                error "[$inst getName] is placed [$inst getOrient]: feeds are taken from unturned copies only"
            }
            lappend copies $inst
        }
    }
    set feeds [open $out/feeds_$feed_master.toml w]
    foreach net {VDD VSS} {
        set common {}
        foreach inst $copies {
            set box [$inst getBBox]
            set cuts {}
            foreach wire [[$block findNet $net] getSWires] {
                foreach shape [$wire getWires] {
                    if {![$shape isVia]} {
                        continue
                    }
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getBlockVia]
                    }
                    if {[[$via getBottomLayer] getName] ne "M6"} {
                        continue
                    }
                    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                        lappend cuts "[expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]"
                    }
                }
            }
            if {$inst eq [lindex $copies 0]} {
                set common [lsort -unique $cuts]
            } else {
                set common [lsort -unique [lmap point $cuts {
                    expr {[lsearch -sorted $common $point] >= 0 ? $point : [continue]}
                }]]
            }
            puts "feeds $net [$inst getName]: [llength [lsort -unique $cuts]] cuts"
        }
        puts "feeds $net in all [llength $copies] copies: [llength $common]"
        puts $feeds "sources.$net = \["
        foreach point $common {
            lassign $point x y
            puts $feeds [format {    ["M6", %.3f, %.3f],} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
        puts $feeds "\]"
    }
    close $feeds
}

# outlines for the drop maps
set outlines [open $out/outlines.csv w]
puts $outlines "name,master,x0,y0,x1,y1"
set die [$block getDieArea]
puts $outlines [format "%s,die,%.3f,%.3f,%.3f,%.3f" $design {*}[lmap value [list [$die xMin] [$die yMin] \
    [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $block_power $master]} {
        set box [$inst getBBox]
        puts $outlines [format "%s,%s,%.3f,%.3f,%.3f,%.3f" [string map {\\ {}} [$inst getName]] $master \
            {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]
    }
}
close $outlines

# supply shapes around one bump
# The VDD bump nearest the middle of the die is drawn with the straps and cuts that land it.
set landing_layers $::env(IR_LANDING_LAYERS)
if {$landing_layers ne ""} {
    set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set nearest {}
    foreach point $points(VDD) {
        lassign $point x y
        set distance [expr {hypot([ord::microns_to_dbu $x] - $middle_x, [ord::microns_to_dbu $y] - $middle_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $x $y]
        }
    }
    set pad {}
    foreach point $points(VDD) {
        lassign $point x y
        if {hypot($x - [lindex $nearest 1], $y - [lindex $nearest 2]) < 15.0} {
            lappend pad $point
        }
    }
    set bump_x [expr {[tcl::mathop::+ {*}[lmap point $pad {lindex $point 0}]] / [llength $pad]}]
    set bump_y [expr {[tcl::mathop::+ {*}[lmap point $pad {lindex $point 1}]] / [llength $pad]}]
    set window [list [expr {$bump_x - 14}] [expr {$bump_y - 27}] [expr {$bump_x + 14}] [expr {$bump_y + 27}]]
    lassign [lmap value $window {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set landing [open $out/landing.csv w]
    puts $landing "net,layer,x0,y0,x1,y1"
    puts $landing [format "bump,center,%.3f,%.3f,%.3f,%.3f" $bump_x $bump_y $bump_x $bump_y]
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getBlockVia]
                    }
                    set layer V[string range [[$via getBottomLayer] getName] 1 end]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                set outside [expr {[$shape xMax] <= $x0 || [$shape xMin] >= $x1 || [$shape yMax] <= $y0 \
                    || [$shape yMin] >= $y1}]
                if {$layer ni $landing_layers || $outside} {
                    continue
                }
                puts $landing [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $net $layer \
                    {*}[lmap value [list [expr {max([$shape xMin], $x0)}] [expr {max([$shape yMin], $y0)}] \
                    [expr {min([$shape xMax], $x1)}] [expr {min([$shape yMax], $y1)}]] {ord::dbu_to_microns $value}]]
            }
        }
    }
    close $landing
}

# static drop of each rail
# The voltage file holds every supply pin. The report gives the worst drop, the worst instances and the worst
# drop at each hardened block or macro kind.
foreach net {VDD VSS} {
    set voltages $out/$net.voltage.csv
    file delete $voltages
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $voltages -error_file $out/$net.errors
    set ideal [expr {$net eq "VDD" ? $supply : 0.0}]
    set worst {}
    set source [open $voltages]
    gets $source
    while {[gets $source line] >= 0} {
        lassign [split $line ,] name terminal layer x y volts
        set drop [expr {abs($volts - $ideal)}]
        if {![dict exists $worst $name] || $drop > [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $drop $x $y]
        }
    }
    close $source
    set ranked [lsort -real -decreasing -index 1 [lmap {name entry} $worst {list $name [lindex $entry 0]}]]
    lassign [lindex $ranked 0] name drop
    set report [open $out/$net.rpt w]
    puts $report "net $net"
    puts $report "design $design"
    puts $report "database $::env(IR_DB)"
    puts $report [format "supply_v %.3f" $supply]
    puts $report [format "power_mw %.3f" [expr {$total * 1e3}]]
    puts $report [format "worst_drop_mv %.3f" [expr {$drop * 1e3}]]
    puts $report [format "worst_drop_pct %.4f" [expr {100 * $drop / $supply}]]
    foreach master [dict keys $block_power] {
        set block_worst 0.0
        set block_name {}
        foreach entry $ranked {
            lassign $entry name drop
            if {[[[$block findInst $name] getMaster] getName] eq $master} {
                set block_worst $drop
                set block_name $name
                break
            }
        }
        puts $report [format "worst_drop_at_%s_mv %.3f %s" $master [expr {$block_worst * 1e3}] $block_name]
    }
    puts $report "worst instances"
    foreach entry [lrange $ranked 0 19] {
        lassign $entry name drop
        lassign [dict get $worst $name] drop x y
        puts $report [format "  %7.3f mV  %9.3f %9.3f  %s" [expr {$drop * 1e3}] $x $y $name]
    }
    close $report
    puts [read [set file [open $out/$net.rpt]]]
    close $file
}
