include = "signoff/sds.limits.toml"
design = "designs/sds.json"
# the flat top, with its macros and eight tiles, runs several times longer than a tile
patience = 4

[vars]
layout = "final"

[files]
synth = "build/sds/synth/sds.v"
def = "build/sds/$layout.def"
gds = "build/sds/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sds/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sds/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sds/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sds/bist.sdc"]

[[macro]]
name = "sds_tile"
lef = "build/sds_tile/views/sds_tile.lef"
lib = { slow = "build/sds_tile/views/sds_tile_SS.lib", typical = "build/sds_tile/views/sds_tile_TT.lib", fast = "build/sds_tile/views/sds_tile_FF.lib" }
gds = "build/sds_tile/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0, "SDFH*_ASAP7_75t_L/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the top's chain segments and their lockup latches are added after synthesis, and scan_in and scan_out then reach tile 0 through the top segments"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each top scan segment ends in a lockup latch that is transparent while the clock is low"

[[allow]]
what = "unread_input"
names = [
    "instr_data[46]", "instr_data[47]", "instr_data[48]", "instr_data[49]", "instr_data[50]", "instr_data[51]", "instr_data[52]", "instr_data[53]",
    "instr_data[54]", "instr_data[55]", "instr_data[56]", "instr_data[57]", "instr_data[58]", "instr_data[59]", "instr_data[60]", "instr_data[61]",
    "instr_data[62]", "instr_data[63]", "instr_data[64]", "instr_data[65]", "instr_data[66]", "instr_data[67]", "instr_data[68]", "instr_data[69]",
    "instr_data[70]", "instr_data[71]", "instr_data[72]", "instr_data[73]", "instr_data[74]", "instr_data[75]", "instr_data[76]", "instr_data[77]",
    "instr_data[78]", "instr_data[79]", "instr_data[80]", "instr_data[81]", "instr_data[82]", "instr_data[83]", "instr_data[84]", "instr_data[85]",
    "instr_data[86]", "instr_data[87]", "instr_data[88]", "instr_data[89]", "instr_data[90]", "instr_data[91]", "instr_data[92]", "instr_data[93]",
    "instr_data[94]", "instr_data[95]", "instr_data[96]", "instr_data[97]", "instr_data[98]", "instr_data[99]", "instr_data[100]", "instr_data[101]",
    "instr_data[102]", "instr_data[103]", "instr_data[104]", "instr_data[105]", "instr_data[106]", "instr_data[107]", "instr_data[108]", "instr_data[109]",
    "instr_data[110]", "instr_data[111]", "instr_data[112]", "instr_data[113]", "instr_data[114]", "instr_data[115]", "instr_data[116]", "instr_data[117]",
    "instr_data[118]", "instr_data[119]", "instr_data[120]", "instr_data[121]", "instr_data[122]", "instr_data[123]", "instr_data[124]", "instr_data[125]",
    "instr_data[126]", "instr_data[127]",
]
reason = "instruction bits 127:46 hold no field of either opcode, and the Interface specification, Instructions, has the block ignore bits that it does not list"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "each reset port reaches only its three-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP flops asynchronously, as IEEE 1149.1 requires with tck stopped; the TAP leaves Test-Logic-Reset only on tck edges with tms low"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "the ring node address is a strap that changes only while the ring node is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.u_sync.sync_stage[2]*"]
to = ["u_ring_node.u_core_rst_sync.*"]
reason = "the core's internal reset reaches the ring node through a 2-flop synchronizer, so an access in progress ends with the error flag"

# register ring access
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_q*"]
reason = "four-phase request from the ring node to the core, through a 2-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_access.acknowledge_q*"]
reason = "four-phase acknowledge from the core to the ring node, through a 2-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write_q*", "u_ring_node.access_addr_q*", "u_ring_node.access_data_q*"]
reason = "access write, address and data are held while the request is up and used only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_access.read_data_q*", "u_ring_node.u_access.read_error_q*"]
reason = "read data and error are held from the access until the next one and taken only after the synchronized acknowledge"

# memory BIST start and status
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_q*"]
reason = "BIST start request from the TAP, through a 2-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tap.mask_q*"]
reason = "the macro enable mask is held while the start request is up and sampled only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.acknowledge_q*", "u_bist.bist_select_q*", "u_bist.done_q*", "u_bist.refused_q*"]
reason = "acknowledge, busy, done and refused cross to the TAP through 2-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail_q*", "u_bist.first_addr_q*"]
reason = "fail mask and first failing address are stable once done or refused is set, and the TAP captures them only after seeing either through its synchronizer"

[power]
mode = "func"
# bump sources: nine points on each 16 um pad of the 50 um grid, as drawn by flow/sds/outline.tcl
sources.VDD = [
    ["M9", 4.769, 2.422], ["M9", 4.769, 7.755], ["M9", 4.769, 13.088], ["M9", 10.102, 2.422], ["M9", 10.102, 7.755], ["M9", 10.102, 13.088], ["M9", 15.435, 2.422], ["M9", 15.435, 7.755], ["M9", 15.435, 13.088],
    ["M9", 104.769, 2.422], ["M9", 104.769, 7.755], ["M9", 104.769, 13.088], ["M9", 110.102, 2.422], ["M9", 110.102, 7.755], ["M9", 110.102, 13.088], ["M9", 115.435, 2.422], ["M9", 115.435, 7.755], ["M9", 115.435, 13.088],
    ["M9", 54.769, 52.422], ["M9", 54.769, 57.755], ["M9", 54.769, 63.088], ["M9", 60.102, 52.422], ["M9", 60.102, 57.755], ["M9", 60.102, 63.088], ["M9", 65.435, 52.422], ["M9", 65.435, 57.755], ["M9", 65.435, 63.088],
    ["M9", 4.769, 102.422], ["M9", 4.769, 107.755], ["M9", 4.769, 113.088], ["M9", 10.102, 102.422], ["M9", 10.102, 107.755], ["M9", 10.102, 113.088], ["M9", 15.435, 102.422], ["M9", 15.435, 107.755], ["M9", 15.435, 113.088],
    ["M9", 104.769, 102.422], ["M9", 104.769, 107.755], ["M9", 104.769, 113.088], ["M9", 110.102, 102.422], ["M9", 110.102, 107.755], ["M9", 110.102, 113.088], ["M9", 115.435, 102.422], ["M9", 115.435, 107.755], ["M9", 115.435, 113.088],
    ["M9", 54.769, 152.422], ["M9", 54.769, 157.755], ["M9", 54.769, 163.088], ["M9", 60.102, 152.422], ["M9", 60.102, 157.755], ["M9", 60.102, 163.088], ["M9", 65.435, 152.422], ["M9", 65.435, 157.755], ["M9", 65.435, 163.088],
    ["M9", 4.769, 202.422], ["M9", 4.769, 207.755], ["M9", 4.769, 213.088], ["M9", 10.102, 202.422], ["M9", 10.102, 207.755], ["M9", 10.102, 213.088], ["M9", 15.435, 202.422], ["M9", 15.435, 207.755], ["M9", 15.435, 213.088],
    ["M9", 104.769, 202.422], ["M9", 104.769, 207.755], ["M9", 104.769, 213.088], ["M9", 110.102, 202.422], ["M9", 110.102, 207.755], ["M9", 110.102, 213.088], ["M9", 115.435, 202.422], ["M9", 115.435, 207.755], ["M9", 115.435, 213.088],
    ["M9", 54.769, 252.422], ["M9", 54.769, 257.755], ["M9", 54.769, 263.088], ["M9", 60.102, 252.422], ["M9", 60.102, 257.755], ["M9", 60.102, 263.088], ["M9", 65.435, 252.422], ["M9", 65.435, 257.755], ["M9", 65.435, 263.088],
    ["M9", 4.769, 302.422], ["M9", 4.769, 307.755], ["M9", 4.769, 313.088], ["M9", 10.102, 302.422], ["M9", 10.102, 307.755], ["M9", 10.102, 313.088], ["M9", 15.435, 302.422], ["M9", 15.435, 307.755], ["M9", 15.435, 313.088],
    ["M9", 104.769, 302.422], ["M9", 104.769, 307.755], ["M9", 104.769, 313.088], ["M9", 110.102, 302.422], ["M9", 110.102, 307.755], ["M9", 110.102, 313.088], ["M9", 115.435, 302.422], ["M9", 115.435, 307.755], ["M9", 115.435, 313.088],
    ["M9", 54.769, 352.422], ["M9", 54.769, 357.755], ["M9", 54.769, 363.088], ["M9", 60.102, 352.422], ["M9", 60.102, 357.755], ["M9", 60.102, 363.088], ["M9", 65.435, 352.422], ["M9", 65.435, 357.755], ["M9", 65.435, 363.088],
    ["M9", 4.769, 402.422], ["M9", 4.769, 407.755], ["M9", 4.769, 413.088], ["M9", 10.102, 402.422], ["M9", 10.102, 407.755], ["M9", 10.102, 413.088], ["M9", 15.435, 402.422], ["M9", 15.435, 407.755], ["M9", 15.435, 413.088],
    ["M9", 104.769, 402.422], ["M9", 104.769, 407.755], ["M9", 104.769, 413.088], ["M9", 110.102, 402.422], ["M9", 110.102, 407.755], ["M9", 110.102, 413.088], ["M9", 115.435, 402.422], ["M9", 115.435, 407.755], ["M9", 115.435, 413.088],
    ["M9", 54.769, 452.422], ["M9", 54.769, 457.755], ["M9", 54.769, 463.088], ["M9", 60.102, 452.422], ["M9", 60.102, 457.755], ["M9", 60.102, 463.088], ["M9", 65.435, 452.422], ["M9", 65.435, 457.755], ["M9", 65.435, 463.088],
    ["M9", 4.769, 502.422], ["M9", 4.769, 507.755], ["M9", 4.769, 513.088], ["M9", 10.102, 502.422], ["M9", 10.102, 507.755], ["M9", 10.102, 513.088], ["M9", 15.435, 502.422], ["M9", 15.435, 507.755], ["M9", 15.435, 513.088],
    ["M9", 104.769, 502.422], ["M9", 104.769, 507.755], ["M9", 104.769, 513.088], ["M9", 110.102, 502.422], ["M9", 110.102, 507.755], ["M9", 110.102, 513.088], ["M9", 115.435, 502.422], ["M9", 115.435, 507.755], ["M9", 115.435, 513.088],
    ["M9", 54.769, 552.422], ["M9", 54.769, 557.755], ["M9", 54.769, 563.088], ["M9", 60.102, 552.422], ["M9", 60.102, 557.755], ["M9", 60.102, 563.088], ["M9", 65.435, 552.422], ["M9", 65.435, 557.755], ["M9", 65.435, 563.088],
    ["M9", 4.769, 602.422], ["M9", 4.769, 607.755], ["M9", 4.769, 613.088], ["M9", 10.102, 602.422], ["M9", 10.102, 607.755], ["M9", 10.102, 613.088], ["M9", 15.435, 602.422], ["M9", 15.435, 607.755], ["M9", 15.435, 613.088],
    ["M9", 104.769, 602.422], ["M9", 104.769, 607.755], ["M9", 104.769, 613.088], ["M9", 110.102, 602.422], ["M9", 110.102, 607.755], ["M9", 110.102, 613.088], ["M9", 115.435, 602.422], ["M9", 115.435, 607.755], ["M9", 115.435, 613.088],
    ["M9", 54.769, 652.422], ["M9", 54.769, 657.755], ["M9", 54.769, 663.088], ["M9", 60.102, 652.422], ["M9", 60.102, 657.755], ["M9", 60.102, 663.088], ["M9", 65.435, 652.422], ["M9", 65.435, 657.755], ["M9", 65.435, 663.088],
    ["M9", 4.769, 702.422], ["M9", 4.769, 707.755], ["M9", 4.769, 713.088], ["M9", 10.102, 702.422], ["M9", 10.102, 707.755], ["M9", 10.102, 713.088], ["M9", 15.435, 702.422], ["M9", 15.435, 707.755], ["M9", 15.435, 713.088],
    ["M9", 104.769, 702.422], ["M9", 104.769, 707.755], ["M9", 104.769, 713.088], ["M9", 110.102, 702.422], ["M9", 110.102, 707.755], ["M9", 110.102, 713.088], ["M9", 115.435, 702.422], ["M9", 115.435, 707.755], ["M9", 115.435, 713.088],
    ["M9", 54.769, 752.422], ["M9", 54.769, 757.755], ["M9", 54.769, 763.088], ["M9", 60.102, 752.422], ["M9", 60.102, 757.755], ["M9", 60.102, 763.088], ["M9", 65.435, 752.422], ["M9", 65.435, 757.755], ["M9", 65.435, 763.088],
    ["M9", 4.769, 802.422], ["M9", 4.769, 807.755], ["M9", 4.769, 813.088], ["M9", 10.102, 802.422], ["M9", 10.102, 807.755], ["M9", 10.102, 813.088], ["M9", 15.435, 802.422], ["M9", 15.435, 807.755], ["M9", 15.435, 813.088],
    ["M9", 104.769, 802.422], ["M9", 104.769, 807.755], ["M9", 104.769, 813.088], ["M9", 110.102, 802.422], ["M9", 110.102, 807.755], ["M9", 110.102, 813.088], ["M9", 115.435, 802.422], ["M9", 115.435, 807.755], ["M9", 115.435, 813.088],
    ["M9", 54.769, 852.422], ["M9", 54.769, 857.755], ["M9", 54.769, 863.088], ["M9", 60.102, 852.422], ["M9", 60.102, 857.755], ["M9", 60.102, 863.088], ["M9", 65.435, 852.422], ["M9", 65.435, 857.755], ["M9", 65.435, 863.088],
    ["M9", 4.769, 902.422], ["M9", 4.769, 907.755], ["M9", 4.769, 913.088], ["M9", 10.102, 902.422], ["M9", 10.102, 907.755], ["M9", 10.102, 913.088], ["M9", 15.435, 902.422], ["M9", 15.435, 907.755], ["M9", 15.435, 913.088],
    ["M9", 104.769, 902.422], ["M9", 104.769, 907.755], ["M9", 104.769, 913.088], ["M9", 110.102, 902.422], ["M9", 110.102, 907.755], ["M9", 110.102, 913.088], ["M9", 115.435, 902.422], ["M9", 115.435, 907.755], ["M9", 115.435, 913.088],
    ["M9", 54.769, 952.422], ["M9", 54.769, 957.755], ["M9", 54.769, 963.088], ["M9", 60.102, 952.422], ["M9", 60.102, 957.755], ["M9", 60.102, 963.088], ["M9", 65.435, 952.422], ["M9", 65.435, 957.755], ["M9", 65.435, 963.088],
    ["M9", 4.769, 1002.422], ["M9", 4.769, 1007.755], ["M9", 4.769, 1013.088], ["M9", 10.102, 1002.422], ["M9", 10.102, 1007.755], ["M9", 10.102, 1013.088], ["M9", 15.435, 1002.422], ["M9", 15.435, 1007.755], ["M9", 15.435, 1013.088],
    ["M9", 104.769, 1002.422], ["M9", 104.769, 1007.755], ["M9", 104.769, 1013.088], ["M9", 110.102, 1002.422], ["M9", 110.102, 1007.755], ["M9", 110.102, 1013.088], ["M9", 115.435, 1002.422], ["M9", 115.435, 1007.755], ["M9", 115.435, 1013.088],
    ["M9", 54.769, 1052.422], ["M9", 54.769, 1057.755], ["M9", 54.769, 1063.088], ["M9", 60.102, 1052.422], ["M9", 60.102, 1057.755], ["M9", 60.102, 1063.088], ["M9", 65.435, 1052.422], ["M9", 65.435, 1057.755], ["M9", 65.435, 1063.088],
    ["M9", 4.769, 1102.422], ["M9", 4.769, 1107.755], ["M9", 4.769, 1113.088], ["M9", 10.102, 1102.422], ["M9", 10.102, 1107.755], ["M9", 10.102, 1113.088], ["M9", 15.435, 1102.422], ["M9", 15.435, 1107.755], ["M9", 15.435, 1113.088],
    ["M9", 104.769, 1102.422], ["M9", 104.769, 1107.755], ["M9", 104.769, 1113.088], ["M9", 110.102, 1102.422], ["M9", 110.102, 1107.755], ["M9", 110.102, 1113.088], ["M9", 115.435, 1102.422], ["M9", 115.435, 1107.755], ["M9", 115.435, 1113.088],
    ["M9", 54.769, 1152.422], ["M9", 54.769, 1157.755], ["M9", 54.769, 1163.088], ["M9", 60.102, 1152.422], ["M9", 60.102, 1157.755], ["M9", 60.102, 1163.088], ["M9", 65.435, 1152.422], ["M9", 65.435, 1157.755], ["M9", 65.435, 1163.088],
    ["M9", 4.769, 1202.422], ["M9", 4.769, 1207.755], ["M9", 4.769, 1213.088], ["M9", 10.102, 1202.422], ["M9", 10.102, 1207.755], ["M9", 10.102, 1213.088], ["M9", 15.435, 1202.422], ["M9", 15.435, 1207.755], ["M9", 15.435, 1213.088],
    ["M9", 104.769, 1202.422], ["M9", 104.769, 1207.755], ["M9", 104.769, 1213.088], ["M9", 110.102, 1202.422], ["M9", 110.102, 1207.755], ["M9", 110.102, 1213.088], ["M9", 115.435, 1202.422], ["M9", 115.435, 1207.755], ["M9", 115.435, 1213.088],
    ["M9", 54.769, 1252.422], ["M9", 54.769, 1257.755], ["M9", 54.769, 1263.088], ["M9", 60.102, 1252.422], ["M9", 60.102, 1257.755], ["M9", 60.102, 1263.088], ["M9", 65.435, 1252.422], ["M9", 65.435, 1257.755], ["M9", 65.435, 1263.088],
    ["M9", 4.769, 1302.422], ["M9", 4.769, 1307.755], ["M9", 4.769, 1313.088], ["M9", 10.102, 1302.422], ["M9", 10.102, 1307.755], ["M9", 10.102, 1313.088], ["M9", 15.435, 1302.422], ["M9", 15.435, 1307.755], ["M9", 15.435, 1313.088],
    ["M9", 104.769, 1302.422], ["M9", 104.769, 1307.755], ["M9", 104.769, 1313.088], ["M9", 110.102, 1302.422], ["M9", 110.102, 1307.755], ["M9", 110.102, 1313.088], ["M9", 115.435, 1302.422], ["M9", 115.435, 1307.755], ["M9", 115.435, 1313.088],
    ["M9", 54.769, 1352.422], ["M9", 54.769, 1357.755], ["M9", 54.769, 1363.088], ["M9", 60.102, 1352.422], ["M9", 60.102, 1357.755], ["M9", 60.102, 1363.088], ["M9", 65.435, 1352.422], ["M9", 65.435, 1357.755], ["M9", 65.435, 1363.088],
    ["M9", 4.769, 1402.422], ["M9", 4.769, 1407.755], ["M9", 4.769, 1413.088], ["M9", 10.102, 1402.422], ["M9", 10.102, 1407.755], ["M9", 10.102, 1413.088], ["M9", 15.435, 1402.422], ["M9", 15.435, 1407.755], ["M9", 15.435, 1413.088],
    ["M9", 104.769, 1402.422], ["M9", 104.769, 1407.755], ["M9", 104.769, 1413.088], ["M9", 110.102, 1402.422], ["M9", 110.102, 1407.755], ["M9", 110.102, 1413.088], ["M9", 115.435, 1402.422], ["M9", 115.435, 1407.755], ["M9", 115.435, 1413.088],
    ["M9", 54.769, 1452.422], ["M9", 54.769, 1457.755], ["M9", 54.769, 1463.088], ["M9", 60.102, 1452.422], ["M9", 60.102, 1457.755], ["M9", 60.102, 1463.088], ["M9", 65.435, 1452.422], ["M9", 65.435, 1457.755], ["M9", 65.435, 1463.088],
    ["M9", 4.769, 1502.422], ["M9", 4.769, 1507.755], ["M9", 4.769, 1513.088], ["M9", 10.102, 1502.422], ["M9", 10.102, 1507.755], ["M9", 10.102, 1513.088], ["M9", 15.435, 1502.422], ["M9", 15.435, 1507.755], ["M9", 15.435, 1513.088],
    ["M9", 104.769, 1502.422], ["M9", 104.769, 1507.755], ["M9", 104.769, 1513.088], ["M9", 110.102, 1502.422], ["M9", 110.102, 1507.755], ["M9", 110.102, 1513.088], ["M9", 115.435, 1502.422], ["M9", 115.435, 1507.755], ["M9", 115.435, 1513.088],
]
sources.VSS = [
    ["M9", 54.769, 2.422], ["M9", 54.769, 7.755], ["M9", 54.769, 13.088], ["M9", 60.102, 2.422], ["M9", 60.102, 7.755], ["M9", 60.102, 13.088], ["M9", 65.435, 2.422], ["M9", 65.435, 7.755], ["M9", 65.435, 13.088],
    ["M9", 4.769, 52.422], ["M9", 4.769, 57.755], ["M9", 4.769, 63.088], ["M9", 10.102, 52.422], ["M9", 10.102, 57.755], ["M9", 10.102, 63.088], ["M9", 15.435, 52.422], ["M9", 15.435, 57.755], ["M9", 15.435, 63.088],
    ["M9", 104.769, 52.422], ["M9", 104.769, 57.755], ["M9", 104.769, 63.088], ["M9", 110.102, 52.422], ["M9", 110.102, 57.755], ["M9", 110.102, 63.088], ["M9", 115.435, 52.422], ["M9", 115.435, 57.755], ["M9", 115.435, 63.088],
    ["M9", 54.769, 102.422], ["M9", 54.769, 107.755], ["M9", 54.769, 113.088], ["M9", 60.102, 102.422], ["M9", 60.102, 107.755], ["M9", 60.102, 113.088], ["M9", 65.435, 102.422], ["M9", 65.435, 107.755], ["M9", 65.435, 113.088],
    ["M9", 4.769, 152.422], ["M9", 4.769, 157.755], ["M9", 4.769, 163.088], ["M9", 10.102, 152.422], ["M9", 10.102, 157.755], ["M9", 10.102, 163.088], ["M9", 15.435, 152.422], ["M9", 15.435, 157.755], ["M9", 15.435, 163.088],
    ["M9", 104.769, 152.422], ["M9", 104.769, 157.755], ["M9", 104.769, 163.088], ["M9", 110.102, 152.422], ["M9", 110.102, 157.755], ["M9", 110.102, 163.088], ["M9", 115.435, 152.422], ["M9", 115.435, 157.755], ["M9", 115.435, 163.088],
    ["M9", 54.769, 202.422], ["M9", 54.769, 207.755], ["M9", 54.769, 213.088], ["M9", 60.102, 202.422], ["M9", 60.102, 207.755], ["M9", 60.102, 213.088], ["M9", 65.435, 202.422], ["M9", 65.435, 207.755], ["M9", 65.435, 213.088],
    ["M9", 4.769, 252.422], ["M9", 4.769, 257.755], ["M9", 4.769, 263.088], ["M9", 10.102, 252.422], ["M9", 10.102, 257.755], ["M9", 10.102, 263.088], ["M9", 15.435, 252.422], ["M9", 15.435, 257.755], ["M9", 15.435, 263.088],
    ["M9", 104.769, 252.422], ["M9", 104.769, 257.755], ["M9", 104.769, 263.088], ["M9", 110.102, 252.422], ["M9", 110.102, 257.755], ["M9", 110.102, 263.088], ["M9", 115.435, 252.422], ["M9", 115.435, 257.755], ["M9", 115.435, 263.088],
    ["M9", 54.769, 302.422], ["M9", 54.769, 307.755], ["M9", 54.769, 313.088], ["M9", 60.102, 302.422], ["M9", 60.102, 307.755], ["M9", 60.102, 313.088], ["M9", 65.435, 302.422], ["M9", 65.435, 307.755], ["M9", 65.435, 313.088],
    ["M9", 4.769, 352.422], ["M9", 4.769, 357.755], ["M9", 4.769, 363.088], ["M9", 10.102, 352.422], ["M9", 10.102, 357.755], ["M9", 10.102, 363.088], ["M9", 15.435, 352.422], ["M9", 15.435, 357.755], ["M9", 15.435, 363.088],
    ["M9", 104.769, 352.422], ["M9", 104.769, 357.755], ["M9", 104.769, 363.088], ["M9", 110.102, 352.422], ["M9", 110.102, 357.755], ["M9", 110.102, 363.088], ["M9", 115.435, 352.422], ["M9", 115.435, 357.755], ["M9", 115.435, 363.088],
    ["M9", 54.769, 402.422], ["M9", 54.769, 407.755], ["M9", 54.769, 413.088], ["M9", 60.102, 402.422], ["M9", 60.102, 407.755], ["M9", 60.102, 413.088], ["M9", 65.435, 402.422], ["M9", 65.435, 407.755], ["M9", 65.435, 413.088],
    ["M9", 4.769, 452.422], ["M9", 4.769, 457.755], ["M9", 4.769, 463.088], ["M9", 10.102, 452.422], ["M9", 10.102, 457.755], ["M9", 10.102, 463.088], ["M9", 15.435, 452.422], ["M9", 15.435, 457.755], ["M9", 15.435, 463.088],
    ["M9", 104.769, 452.422], ["M9", 104.769, 457.755], ["M9", 104.769, 463.088], ["M9", 110.102, 452.422], ["M9", 110.102, 457.755], ["M9", 110.102, 463.088], ["M9", 115.435, 452.422], ["M9", 115.435, 457.755], ["M9", 115.435, 463.088],
    ["M9", 54.769, 502.422], ["M9", 54.769, 507.755], ["M9", 54.769, 513.088], ["M9", 60.102, 502.422], ["M9", 60.102, 507.755], ["M9", 60.102, 513.088], ["M9", 65.435, 502.422], ["M9", 65.435, 507.755], ["M9", 65.435, 513.088],
    ["M9", 4.769, 552.422], ["M9", 4.769, 557.755], ["M9", 4.769, 563.088], ["M9", 10.102, 552.422], ["M9", 10.102, 557.755], ["M9", 10.102, 563.088], ["M9", 15.435, 552.422], ["M9", 15.435, 557.755], ["M9", 15.435, 563.088],
    ["M9", 104.769, 552.422], ["M9", 104.769, 557.755], ["M9", 104.769, 563.088], ["M9", 110.102, 552.422], ["M9", 110.102, 557.755], ["M9", 110.102, 563.088], ["M9", 115.435, 552.422], ["M9", 115.435, 557.755], ["M9", 115.435, 563.088],
    ["M9", 54.769, 602.422], ["M9", 54.769, 607.755], ["M9", 54.769, 613.088], ["M9", 60.102, 602.422], ["M9", 60.102, 607.755], ["M9", 60.102, 613.088], ["M9", 65.435, 602.422], ["M9", 65.435, 607.755], ["M9", 65.435, 613.088],
    ["M9", 4.769, 652.422], ["M9", 4.769, 657.755], ["M9", 4.769, 663.088], ["M9", 10.102, 652.422], ["M9", 10.102, 657.755], ["M9", 10.102, 663.088], ["M9", 15.435, 652.422], ["M9", 15.435, 657.755], ["M9", 15.435, 663.088],
    ["M9", 104.769, 652.422], ["M9", 104.769, 657.755], ["M9", 104.769, 663.088], ["M9", 110.102, 652.422], ["M9", 110.102, 657.755], ["M9", 110.102, 663.088], ["M9", 115.435, 652.422], ["M9", 115.435, 657.755], ["M9", 115.435, 663.088],
    ["M9", 54.769, 702.422], ["M9", 54.769, 707.755], ["M9", 54.769, 713.088], ["M9", 60.102, 702.422], ["M9", 60.102, 707.755], ["M9", 60.102, 713.088], ["M9", 65.435, 702.422], ["M9", 65.435, 707.755], ["M9", 65.435, 713.088],
    ["M9", 4.769, 752.422], ["M9", 4.769, 757.755], ["M9", 4.769, 763.088], ["M9", 10.102, 752.422], ["M9", 10.102, 757.755], ["M9", 10.102, 763.088], ["M9", 15.435, 752.422], ["M9", 15.435, 757.755], ["M9", 15.435, 763.088],
    ["M9", 104.769, 752.422], ["M9", 104.769, 757.755], ["M9", 104.769, 763.088], ["M9", 110.102, 752.422], ["M9", 110.102, 757.755], ["M9", 110.102, 763.088], ["M9", 115.435, 752.422], ["M9", 115.435, 757.755], ["M9", 115.435, 763.088],
    ["M9", 54.769, 802.422], ["M9", 54.769, 807.755], ["M9", 54.769, 813.088], ["M9", 60.102, 802.422], ["M9", 60.102, 807.755], ["M9", 60.102, 813.088], ["M9", 65.435, 802.422], ["M9", 65.435, 807.755], ["M9", 65.435, 813.088],
    ["M9", 4.769, 852.422], ["M9", 4.769, 857.755], ["M9", 4.769, 863.088], ["M9", 10.102, 852.422], ["M9", 10.102, 857.755], ["M9", 10.102, 863.088], ["M9", 15.435, 852.422], ["M9", 15.435, 857.755], ["M9", 15.435, 863.088],
    ["M9", 104.769, 852.422], ["M9", 104.769, 857.755], ["M9", 104.769, 863.088], ["M9", 110.102, 852.422], ["M9", 110.102, 857.755], ["M9", 110.102, 863.088], ["M9", 115.435, 852.422], ["M9", 115.435, 857.755], ["M9", 115.435, 863.088],
    ["M9", 54.769, 902.422], ["M9", 54.769, 907.755], ["M9", 54.769, 913.088], ["M9", 60.102, 902.422], ["M9", 60.102, 907.755], ["M9", 60.102, 913.088], ["M9", 65.435, 902.422], ["M9", 65.435, 907.755], ["M9", 65.435, 913.088],
    ["M9", 4.769, 952.422], ["M9", 4.769, 957.755], ["M9", 4.769, 963.088], ["M9", 10.102, 952.422], ["M9", 10.102, 957.755], ["M9", 10.102, 963.088], ["M9", 15.435, 952.422], ["M9", 15.435, 957.755], ["M9", 15.435, 963.088],
    ["M9", 104.769, 952.422], ["M9", 104.769, 957.755], ["M9", 104.769, 963.088], ["M9", 110.102, 952.422], ["M9", 110.102, 957.755], ["M9", 110.102, 963.088], ["M9", 115.435, 952.422], ["M9", 115.435, 957.755], ["M9", 115.435, 963.088],
    ["M9", 54.769, 1002.422], ["M9", 54.769, 1007.755], ["M9", 54.769, 1013.088], ["M9", 60.102, 1002.422], ["M9", 60.102, 1007.755], ["M9", 60.102, 1013.088], ["M9", 65.435, 1002.422], ["M9", 65.435, 1007.755], ["M9", 65.435, 1013.088],
    ["M9", 4.769, 1052.422], ["M9", 4.769, 1057.755], ["M9", 4.769, 1063.088], ["M9", 10.102, 1052.422], ["M9", 10.102, 1057.755], ["M9", 10.102, 1063.088], ["M9", 15.435, 1052.422], ["M9", 15.435, 1057.755], ["M9", 15.435, 1063.088],
    ["M9", 104.769, 1052.422], ["M9", 104.769, 1057.755], ["M9", 104.769, 1063.088], ["M9", 110.102, 1052.422], ["M9", 110.102, 1057.755], ["M9", 110.102, 1063.088], ["M9", 115.435, 1052.422], ["M9", 115.435, 1057.755], ["M9", 115.435, 1063.088],
    ["M9", 54.769, 1102.422], ["M9", 54.769, 1107.755], ["M9", 54.769, 1113.088], ["M9", 60.102, 1102.422], ["M9", 60.102, 1107.755], ["M9", 60.102, 1113.088], ["M9", 65.435, 1102.422], ["M9", 65.435, 1107.755], ["M9", 65.435, 1113.088],
    ["M9", 4.769, 1152.422], ["M9", 4.769, 1157.755], ["M9", 4.769, 1163.088], ["M9", 10.102, 1152.422], ["M9", 10.102, 1157.755], ["M9", 10.102, 1163.088], ["M9", 15.435, 1152.422], ["M9", 15.435, 1157.755], ["M9", 15.435, 1163.088],
    ["M9", 104.769, 1152.422], ["M9", 104.769, 1157.755], ["M9", 104.769, 1163.088], ["M9", 110.102, 1152.422], ["M9", 110.102, 1157.755], ["M9", 110.102, 1163.088], ["M9", 115.435, 1152.422], ["M9", 115.435, 1157.755], ["M9", 115.435, 1163.088],
    ["M9", 54.769, 1202.422], ["M9", 54.769, 1207.755], ["M9", 54.769, 1213.088], ["M9", 60.102, 1202.422], ["M9", 60.102, 1207.755], ["M9", 60.102, 1213.088], ["M9", 65.435, 1202.422], ["M9", 65.435, 1207.755], ["M9", 65.435, 1213.088],
    ["M9", 4.769, 1252.422], ["M9", 4.769, 1257.755], ["M9", 4.769, 1263.088], ["M9", 10.102, 1252.422], ["M9", 10.102, 1257.755], ["M9", 10.102, 1263.088], ["M9", 15.435, 1252.422], ["M9", 15.435, 1257.755], ["M9", 15.435, 1263.088],
    ["M9", 104.769, 1252.422], ["M9", 104.769, 1257.755], ["M9", 104.769, 1263.088], ["M9", 110.102, 1252.422], ["M9", 110.102, 1257.755], ["M9", 110.102, 1263.088], ["M9", 115.435, 1252.422], ["M9", 115.435, 1257.755], ["M9", 115.435, 1263.088],
    ["M9", 54.769, 1302.422], ["M9", 54.769, 1307.755], ["M9", 54.769, 1313.088], ["M9", 60.102, 1302.422], ["M9", 60.102, 1307.755], ["M9", 60.102, 1313.088], ["M9", 65.435, 1302.422], ["M9", 65.435, 1307.755], ["M9", 65.435, 1313.088],
    ["M9", 4.769, 1352.422], ["M9", 4.769, 1357.755], ["M9", 4.769, 1363.088], ["M9", 10.102, 1352.422], ["M9", 10.102, 1357.755], ["M9", 10.102, 1363.088], ["M9", 15.435, 1352.422], ["M9", 15.435, 1357.755], ["M9", 15.435, 1363.088],
    ["M9", 104.769, 1352.422], ["M9", 104.769, 1357.755], ["M9", 104.769, 1363.088], ["M9", 110.102, 1352.422], ["M9", 110.102, 1357.755], ["M9", 110.102, 1363.088], ["M9", 115.435, 1352.422], ["M9", 115.435, 1357.755], ["M9", 115.435, 1363.088],
    ["M9", 54.769, 1402.422], ["M9", 54.769, 1407.755], ["M9", 54.769, 1413.088], ["M9", 60.102, 1402.422], ["M9", 60.102, 1407.755], ["M9", 60.102, 1413.088], ["M9", 65.435, 1402.422], ["M9", 65.435, 1407.755], ["M9", 65.435, 1413.088],
    ["M9", 4.769, 1452.422], ["M9", 4.769, 1457.755], ["M9", 4.769, 1463.088], ["M9", 10.102, 1452.422], ["M9", 10.102, 1457.755], ["M9", 10.102, 1463.088], ["M9", 15.435, 1452.422], ["M9", 15.435, 1457.755], ["M9", 15.435, 1463.088],
    ["M9", 104.769, 1452.422], ["M9", 104.769, 1457.755], ["M9", 104.769, 1463.088], ["M9", 110.102, 1452.422], ["M9", 110.102, 1457.755], ["M9", 110.102, 1463.088], ["M9", 115.435, 1452.422], ["M9", 115.435, 1457.755], ["M9", 115.435, 1463.088],
    ["M9", 54.769, 1502.422], ["M9", 54.769, 1507.755], ["M9", 54.769, 1513.088], ["M9", 60.102, 1502.422], ["M9", 60.102, 1507.755], ["M9", 60.102, 1513.088], ["M9", 65.435, 1502.422], ["M9", 65.435, 1507.755], ["M9", 65.435, 1513.088],
]
