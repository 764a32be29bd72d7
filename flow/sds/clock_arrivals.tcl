source flow/common/stage.tcl
source flow/sds/settings.tcl

set corner $::env(ARRIVAL_CORNER)
set stage $::env(ARRIVAL_STAGE)
set aim 30.0

foreach lib [kit_libs $corner] {
    read_liberty $lib
}
set tile_corner_lib $views/sds_tile_$corner.lib
read_liberty $tile_corner_lib
read_liberty $macro_lib
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $kit_rc
set_wire_rc -clock -layer M5

# Placement estimates take every clock wire as straight. With ARRIVAL_ROUTES set the nets are routed globally first,
# which shows the detours that the router takes.
if {[info exists ::env(ARRIVAL_ROUTES)]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    global_route
    estimate_parasitics -global_routing
    set suffix _routed
} else {
    estimate_parasitics -placement
    set suffix ""
}

# tile latency from its timing model
# The model gives the tile's own tree as the min and max clock tree path of core_clk, by the slew at the pin. The
# first entries, at the sharpest slew, are taken, since the leaf buffer sits beside the pin. Both must be there.
proc tile_latency {file} {
    set text [read [set channel [open $file]]]
    close $channel
    set values {}
    foreach kind {min max} {
        set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(\\w+\\)\\s*.\\s*values\\(\"(\[-0-9.e\]+)"
        if {![regexp $pattern $text -> value]} {
            error "$file has no ${kind}_clock_tree_path on core_clk"
        }
        lappend values $value
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2}
}
set tile_inner [tile_latency $tile_corner_lib]

# rising core_clk arrival at a pin, midway between early and late
# Registers of the ring node, which take ring_clk in the functional mode, have none and are left out.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp {\(core_clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $line -> early late]} {
            return [expr {($early + $late) / 2}]
        }
    }
    return {}
}

# port registers
# Every register that a core_clk port reaches, or is reached from, through buffers and logic, found by walking the
# netlist. A tile stands for all of its own port registers, which share its pin arrival and inner latency, and counts
# once for each of its pins on a port path.
set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster sds_tile]

proc is_register {inst} {
    set master [[$inst getMaster] getName]
    expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]}
}

proc walk {net direction} {
    global tile_master
    set found {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set toward [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
            if {!$toward} {
                continue
            }
            if {[$inst getMaster] eq $tile_master} {
                lappend found [list [$inst getName] [[$iterm getMTerm] getName]]
            } elseif {[is_register $inst]} {
                lappend found [list [$inst getName] CLK]
            } elseif {![[$inst getMaster] isBlock]} {
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {($direction eq "forward" && [$other isOutputSignal]) || ($direction ne "forward" && [$other isInputSignal])} {
                        lappend queue $next
                    }
                }
            }
        }
    }
    return $found
}

set registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match {instr_*} $name] && ![string match {dma_*} $name] && ![string match {ub_*} $name]
            && ![string match {row_*} $name] && ![string match {wl_*} $name] && ![string match {scan_*} $name]} {
        continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    foreach hit [walk [$bterm getNet] $direction] {
        lassign $hit inst pin
        dict set registers $inst $pin 1
    }
}

set entries {}
dict for {name pins} $registers {
    if {[[$block findInst $name] getMaster] eq $tile_master} {
        set arrival [clock_arrival [get_pins $name/core_clk]]
        if {$arrival eq ""} {
            error "no core_clk arrival at tile $name"
        }
        lappend entries [list $name [dict size $pins] [expr {$arrival + $tile_inner}]]
    } else {
        set arrival [clock_arrival [get_pins $name/CLK]]
        if {$arrival ne ""} {
            lappend entries [list $name 1 $arrival]
        }
    }
}
if {![llength $entries]} {
    error "no port registers found"
}

set weight 0
set sum 0.0
foreach entry $entries {
    lassign $entry name count arrival
    incr weight $count
    set sum [expr {$sum + $count * $arrival}]
}
set mean [expr {$sum / $weight}]

set report [open $build/reports/${stage}_arrivals_$corner$suffix.rpt w]
puts $report [format "corner %s  tile inner latency %.1f ps  mean %.1f ps over %d port registers" $corner $tile_inner $mean $weight]
set outside 0
set worst 0.0
foreach entry [lsort -real -index 2 $entries] {
    lassign $entry name count arrival
    set offset [expr {$arrival - $mean}]
    if {abs($offset) > $aim} {
        incr outside $count
    }
    set worst [expr {max($worst, abs($offset))}]
    puts $report [format "%-60s %5d %8.1f %+7.1f" $name $count $arrival $offset]
}
puts $report [format "worst offset %.1f ps, %d of %d registers outside %.0f ps" $worst $outside $weight $aim]
close $report
puts [format "arrivals %s%s: mean %.1f ps, worst offset %.1f ps, %d of %d outside %.0f ps" \
    $corner $suffix $mean $worst $outside $weight $aim]
