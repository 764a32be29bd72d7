source flow/common/stage.tcl
source flow/sds/settings.tcl

open_top 15_eco

# Fill and decap cells of all three flavours close every row, as the kit's deck wants, because a gap is filled
# with cells of its neighbours' implant.
set fill_cells {}
foreach flavour $kit_flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 16_fill
# the DEF for sign-off's timing view, which the next stage reads
save_def 16_fill
