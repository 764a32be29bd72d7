source flow/common/kit.tcl

set build $::env(FLOW_BUILD)
file mkdir $build/reports

proc read_kit_views {} {
    global kit_tech_lef kit_cell_lefs
    read_lef $kit_tech_lef
    foreach lef $kit_cell_lefs {
        read_lef $lef
    }
    read_kit_timing
}

proc read_kit_timing {} {
    foreach lib [kit_libs SS] {
        read_liberty $lib
    }
}

# a stage opens the database of the stage before it
proc open_stage {name} {
    global build
    read_kit_timing
    read_db $build/$name.odb
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}

proc save_def {name} {
    global build
    write_def $build/$name.def
    write_verilog $build/$name.v
}

# A net that keeps a port's name without being that port's net reads, in the DEF, as a second driver of the port.
# The final stage stops on one.
proc check_port_net_names {} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set port_net([$bterm getName]) [$bterm getNet]
    }
    set bad {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[info exists port_net($name)] && $port_net($name) ne $net} {
            lappend bad $name
        }
    }
    if {[llength $bad]} {
        error "[llength $bad] nets keep the name of a port that they do not connect: [lrange $bad 0 9]"
    }
    puts "port net names: every net named like a port is that port's net"
}
