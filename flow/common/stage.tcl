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
