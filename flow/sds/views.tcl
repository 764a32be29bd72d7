source flow/common/stage.tcl
source flow/sds/settings.tcl

set layout $::env(VIEW_LAYOUT)
set corner $::env(VIEW_CORNER)

# abstract
if {$corner eq "lef"} {
    read_db $layout/17_final.odb
    write_abstract_lef -bloat_occupied_layers $build/sds.lef
    exit
}

# one corner a session
# With several corners loaded, every model takes the slow clock-to-output,
# which hides hold misses at the next level. The tiles are read as their
# models with the derates restored in the input checks, so that the ports
# into them carry the tiles' share too.
foreach lib [kit_libs $corner] {
    read_liberty $lib
}
read_liberty $views/sds_tile_${corner}_margined.lib
read_liberty $macro_lib
read_db $layout/17_final.odb

source scripts/model_margin.tcl

# model constraints, functional mode
# Driving cells are left out, or the clock ports' driver is counted into
# every arc of the model. The on-chip derate is left out because the next
# level derates the model's delay arcs as its own cells, and added to its
# input checks below. The fifo macros' derate stays, since it stands in for
# the corners that their typical view lacks.
set dropped_lines {}
set model_sdc $build/sds_$corner.sdc
set source [open $sdc_func]
set channel [open $model_sdc w]
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        continue
    }
    if {[regexp {^\s*set_timing_derate\s} $line] && ![string match *get_lib_cells* $line]} {
        lappend dropped_lines $line
        continue
    }
    puts $channel $line
}
close $source
close $channel

# sign-off's parasitics, which serve every corner
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name sds_$corner -cell_name sds $build/sds_$corner.lib
add_model_margins $build/sds_$corner.lib $dropped_lines $build/sds_${corner}_margins.rpt
