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

# registers that a core reset clears, each read with a value in it before the reset and with zero after it
[[extra_bench]]
top = "core_reset_tb"
files = ["tests/core_reset/core_reset_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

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
# each fifo macro draws 5 mW on top of its Liberty power (Specification, Power grid)
macro_mw.fakeram7_256x256 = 5.0
# bump sources: nine points on the M9 fingers under each 16 um pad of the 50 um grid, a copy of what the top's
# power-grid stage (flow/sds/5_pdn.tcl) writes; make bump-sources checks the copy, scripts/bump_sources.py write renews it
# bump sources begin
sources.VDD = [
    ["M9", 4.102, 1.815], ["M9", 4.102, 7.148], ["M9", 10.102, 1.815], ["M9", 10.102, 7.148], ["M9", 16.102, 1.815], ["M9", 16.102, 7.148],
    ["M9", 104.102, 1.815], ["M9", 104.102, 7.148], ["M9", 110.102, 1.815], ["M9", 110.102, 7.148], ["M9", 116.102, 1.815], ["M9", 116.102, 7.148],
    ["M9", 54.102, 46.482], ["M9", 54.102, 51.815], ["M9", 54.102, 57.148], ["M9", 60.102, 46.482], ["M9", 60.102, 51.815], ["M9", 60.102, 57.148], ["M9", 66.102, 46.482], ["M9", 66.102, 51.815], ["M9", 66.102, 57.148],
    ["M9", 4.102, 96.482], ["M9", 4.102, 101.815], ["M9", 4.102, 107.148], ["M9", 10.102, 96.482], ["M9", 10.102, 101.815], ["M9", 10.102, 107.148], ["M9", 16.102, 96.482], ["M9", 16.102, 101.815], ["M9", 16.102, 107.148],
    ["M9", 104.102, 96.482], ["M9", 104.102, 101.815], ["M9", 104.102, 107.148], ["M9", 110.102, 96.482], ["M9", 110.102, 101.815], ["M9", 110.102, 107.148], ["M9", 116.102, 96.482], ["M9", 116.102, 101.815], ["M9", 116.102, 107.148],
    ["M9", 54.102, 146.482], ["M9", 54.102, 151.815], ["M9", 54.102, 157.148], ["M9", 60.102, 146.482], ["M9", 60.102, 151.815], ["M9", 60.102, 157.148], ["M9", 66.102, 146.482], ["M9", 66.102, 151.815], ["M9", 66.102, 157.148],
    ["M9", 4.102, 196.482], ["M9", 4.102, 201.815], ["M9", 4.102, 207.148], ["M9", 10.102, 196.482], ["M9", 10.102, 201.815], ["M9", 10.102, 207.148], ["M9", 16.102, 196.482], ["M9", 16.102, 201.815], ["M9", 16.102, 207.148],
    ["M9", 104.102, 196.482], ["M9", 104.102, 201.815], ["M9", 104.102, 207.148], ["M9", 110.102, 196.482], ["M9", 110.102, 201.815], ["M9", 110.102, 207.148], ["M9", 116.102, 196.482], ["M9", 116.102, 201.815], ["M9", 116.102, 207.148],
    ["M9", 54.102, 246.482], ["M9", 54.102, 251.815], ["M9", 54.102, 257.148], ["M9", 60.102, 246.482], ["M9", 60.102, 251.815], ["M9", 60.102, 257.148], ["M9", 66.102, 246.482], ["M9", 66.102, 251.815], ["M9", 66.102, 257.148],
    ["M9", 4.102, 296.482], ["M9", 4.102, 301.815], ["M9", 4.102, 307.148], ["M9", 10.102, 296.482], ["M9", 10.102, 301.815], ["M9", 10.102, 307.148], ["M9", 16.102, 296.482], ["M9", 16.102, 301.815], ["M9", 16.102, 307.148],
    ["M9", 104.102, 296.482], ["M9", 104.102, 301.815], ["M9", 104.102, 307.148], ["M9", 110.102, 296.482], ["M9", 110.102, 301.815], ["M9", 110.102, 307.148], ["M9", 116.102, 296.482], ["M9", 116.102, 301.815], ["M9", 116.102, 307.148],
    ["M9", 54.102, 346.482], ["M9", 54.102, 351.815], ["M9", 54.102, 357.148], ["M9", 60.102, 346.482], ["M9", 60.102, 351.815], ["M9", 60.102, 357.148], ["M9", 66.102, 346.482], ["M9", 66.102, 351.815], ["M9", 66.102, 357.148],
    ["M9", 4.102, 396.482], ["M9", 4.102, 401.815], ["M9", 4.102, 407.148], ["M9", 10.102, 396.482], ["M9", 10.102, 401.815], ["M9", 10.102, 407.148], ["M9", 16.102, 396.482], ["M9", 16.102, 401.815], ["M9", 16.102, 407.148],
    ["M9", 104.102, 396.482], ["M9", 104.102, 401.815], ["M9", 104.102, 407.148], ["M9", 110.102, 396.482], ["M9", 110.102, 401.815], ["M9", 110.102, 407.148], ["M9", 116.102, 396.482], ["M9", 116.102, 401.815], ["M9", 116.102, 407.148],
    ["M9", 54.102, 446.482], ["M9", 54.102, 451.815], ["M9", 54.102, 457.148], ["M9", 60.102, 446.482], ["M9", 60.102, 451.815], ["M9", 60.102, 457.148], ["M9", 66.102, 446.482], ["M9", 66.102, 451.815], ["M9", 66.102, 457.148],
    ["M9", 4.102, 496.482], ["M9", 4.102, 501.815], ["M9", 4.102, 507.148], ["M9", 10.102, 496.482], ["M9", 10.102, 501.815], ["M9", 10.102, 507.148], ["M9", 16.102, 496.482], ["M9", 16.102, 501.815], ["M9", 16.102, 507.148],
    ["M9", 104.102, 496.482], ["M9", 104.102, 501.815], ["M9", 104.102, 507.148], ["M9", 110.102, 496.482], ["M9", 110.102, 501.815], ["M9", 110.102, 507.148], ["M9", 116.102, 496.482], ["M9", 116.102, 501.815], ["M9", 116.102, 507.148],
    ["M9", 54.102, 546.482], ["M9", 54.102, 551.815], ["M9", 54.102, 557.148], ["M9", 60.102, 546.482], ["M9", 60.102, 551.815], ["M9", 60.102, 557.148], ["M9", 66.102, 546.482], ["M9", 66.102, 551.815], ["M9", 66.102, 557.148],
    ["M9", 4.102, 596.482], ["M9", 4.102, 601.815], ["M9", 4.102, 607.148], ["M9", 10.102, 596.482], ["M9", 10.102, 601.815], ["M9", 10.102, 607.148], ["M9", 16.102, 596.482], ["M9", 16.102, 601.815], ["M9", 16.102, 607.148],
    ["M9", 104.102, 596.482], ["M9", 104.102, 601.815], ["M9", 104.102, 607.148], ["M9", 110.102, 596.482], ["M9", 110.102, 601.815], ["M9", 110.102, 607.148], ["M9", 116.102, 596.482], ["M9", 116.102, 601.815], ["M9", 116.102, 607.148],
    ["M9", 54.102, 646.482], ["M9", 54.102, 651.815], ["M9", 54.102, 657.148], ["M9", 60.102, 646.482], ["M9", 60.102, 651.815], ["M9", 60.102, 657.148], ["M9", 66.102, 646.482], ["M9", 66.102, 651.815], ["M9", 66.102, 657.148],
    ["M9", 4.102, 696.482], ["M9", 4.102, 701.815], ["M9", 4.102, 707.148], ["M9", 10.102, 696.482], ["M9", 10.102, 701.815], ["M9", 10.102, 707.148], ["M9", 16.102, 696.482], ["M9", 16.102, 701.815], ["M9", 16.102, 707.148],
    ["M9", 104.102, 696.482], ["M9", 104.102, 701.815], ["M9", 104.102, 707.148], ["M9", 110.102, 696.482], ["M9", 110.102, 701.815], ["M9", 110.102, 707.148], ["M9", 116.102, 696.482], ["M9", 116.102, 701.815], ["M9", 116.102, 707.148],
    ["M9", 54.102, 746.482], ["M9", 54.102, 751.815], ["M9", 54.102, 757.148], ["M9", 60.102, 746.482], ["M9", 60.102, 751.815], ["M9", 60.102, 757.148], ["M9", 66.102, 746.482], ["M9", 66.102, 751.815], ["M9", 66.102, 757.148],
    ["M9", 4.102, 796.482], ["M9", 4.102, 801.815], ["M9", 4.102, 807.148], ["M9", 10.102, 796.482], ["M9", 10.102, 801.815], ["M9", 10.102, 807.148], ["M9", 16.102, 796.482], ["M9", 16.102, 801.815], ["M9", 16.102, 807.148],
    ["M9", 104.102, 796.482], ["M9", 104.102, 801.815], ["M9", 104.102, 807.148], ["M9", 110.102, 796.482], ["M9", 110.102, 801.815], ["M9", 110.102, 807.148], ["M9", 116.102, 796.482], ["M9", 116.102, 801.815], ["M9", 116.102, 807.148],
    ["M9", 54.102, 846.482], ["M9", 54.102, 851.815], ["M9", 54.102, 857.148], ["M9", 60.102, 846.482], ["M9", 60.102, 851.815], ["M9", 60.102, 857.148], ["M9", 66.102, 846.482], ["M9", 66.102, 851.815], ["M9", 66.102, 857.148],
    ["M9", 4.102, 896.482], ["M9", 4.102, 901.815], ["M9", 4.102, 907.148], ["M9", 10.102, 896.482], ["M9", 10.102, 901.815], ["M9", 10.102, 907.148], ["M9", 16.102, 896.482], ["M9", 16.102, 901.815], ["M9", 16.102, 907.148],
    ["M9", 104.102, 896.482], ["M9", 104.102, 901.815], ["M9", 104.102, 907.148], ["M9", 110.102, 896.482], ["M9", 110.102, 901.815], ["M9", 110.102, 907.148], ["M9", 116.102, 896.482], ["M9", 116.102, 901.815], ["M9", 116.102, 907.148],
    ["M9", 54.102, 946.482], ["M9", 54.102, 951.815], ["M9", 54.102, 957.148], ["M9", 60.102, 946.482], ["M9", 60.102, 951.815], ["M9", 60.102, 957.148], ["M9", 66.102, 946.482], ["M9", 66.102, 951.815], ["M9", 66.102, 957.148],
    ["M9", 4.102, 996.482], ["M9", 4.102, 1001.815], ["M9", 4.102, 1007.148], ["M9", 10.102, 996.482], ["M9", 10.102, 1001.815], ["M9", 10.102, 1007.148], ["M9", 16.102, 996.482], ["M9", 16.102, 1001.815], ["M9", 16.102, 1007.148],
    ["M9", 104.102, 996.482], ["M9", 104.102, 1001.815], ["M9", 104.102, 1007.148], ["M9", 110.102, 996.482], ["M9", 110.102, 1001.815], ["M9", 110.102, 1007.148], ["M9", 116.102, 996.482], ["M9", 116.102, 1001.815], ["M9", 116.102, 1007.148],
    ["M9", 54.102, 1046.482], ["M9", 54.102, 1051.815], ["M9", 54.102, 1057.148], ["M9", 60.102, 1046.482], ["M9", 60.102, 1051.815], ["M9", 60.102, 1057.148], ["M9", 66.102, 1046.482], ["M9", 66.102, 1051.815], ["M9", 66.102, 1057.148],
    ["M9", 4.102, 1096.482], ["M9", 4.102, 1101.815], ["M9", 4.102, 1107.148], ["M9", 10.102, 1096.482], ["M9", 10.102, 1101.815], ["M9", 10.102, 1107.148], ["M9", 16.102, 1096.482], ["M9", 16.102, 1101.815], ["M9", 16.102, 1107.148],
    ["M9", 104.102, 1096.482], ["M9", 104.102, 1101.815], ["M9", 104.102, 1107.148], ["M9", 110.102, 1096.482], ["M9", 110.102, 1101.815], ["M9", 110.102, 1107.148], ["M9", 116.102, 1096.482], ["M9", 116.102, 1101.815], ["M9", 116.102, 1107.148],
    ["M9", 54.102, 1146.482], ["M9", 54.102, 1151.815], ["M9", 54.102, 1157.148], ["M9", 60.102, 1146.482], ["M9", 60.102, 1151.815], ["M9", 60.102, 1157.148], ["M9", 66.102, 1146.482], ["M9", 66.102, 1151.815], ["M9", 66.102, 1157.148],
    ["M9", 4.102, 1196.482], ["M9", 4.102, 1201.815], ["M9", 4.102, 1207.148], ["M9", 10.102, 1196.482], ["M9", 10.102, 1201.815], ["M9", 10.102, 1207.148], ["M9", 16.102, 1196.482], ["M9", 16.102, 1201.815], ["M9", 16.102, 1207.148],
    ["M9", 104.102, 1196.482], ["M9", 104.102, 1201.815], ["M9", 104.102, 1207.148], ["M9", 110.102, 1196.482], ["M9", 110.102, 1201.815], ["M9", 110.102, 1207.148], ["M9", 116.102, 1196.482], ["M9", 116.102, 1201.815], ["M9", 116.102, 1207.148],
    ["M9", 54.102, 1246.482], ["M9", 54.102, 1251.815], ["M9", 54.102, 1257.148], ["M9", 60.102, 1246.482], ["M9", 60.102, 1251.815], ["M9", 60.102, 1257.148], ["M9", 66.102, 1246.482], ["M9", 66.102, 1251.815], ["M9", 66.102, 1257.148],
    ["M9", 4.102, 1296.482], ["M9", 4.102, 1301.815], ["M9", 4.102, 1307.148], ["M9", 10.102, 1296.482], ["M9", 10.102, 1301.815], ["M9", 10.102, 1307.148], ["M9", 16.102, 1296.482], ["M9", 16.102, 1301.815], ["M9", 16.102, 1307.148],
    ["M9", 104.102, 1296.482], ["M9", 104.102, 1301.815], ["M9", 104.102, 1307.148], ["M9", 110.102, 1296.482], ["M9", 110.102, 1301.815], ["M9", 110.102, 1307.148], ["M9", 116.102, 1296.482], ["M9", 116.102, 1301.815], ["M9", 116.102, 1307.148],
    ["M9", 54.102, 1346.482], ["M9", 54.102, 1351.815], ["M9", 54.102, 1357.148], ["M9", 60.102, 1346.482], ["M9", 60.102, 1351.815], ["M9", 60.102, 1357.148], ["M9", 66.102, 1346.482], ["M9", 66.102, 1351.815], ["M9", 66.102, 1357.148],
    ["M9", 4.102, 1396.482], ["M9", 4.102, 1401.815], ["M9", 4.102, 1407.148], ["M9", 10.102, 1396.482], ["M9", 10.102, 1401.815], ["M9", 10.102, 1407.148], ["M9", 16.102, 1396.482], ["M9", 16.102, 1401.815], ["M9", 16.102, 1407.148],
    ["M9", 104.102, 1396.482], ["M9", 104.102, 1401.815], ["M9", 104.102, 1407.148], ["M9", 110.102, 1396.482], ["M9", 110.102, 1401.815], ["M9", 110.102, 1407.148], ["M9", 116.102, 1396.482], ["M9", 116.102, 1401.815], ["M9", 116.102, 1407.148],
    ["M9", 54.102, 1446.482], ["M9", 54.102, 1451.815], ["M9", 54.102, 1457.148], ["M9", 60.102, 1446.482], ["M9", 60.102, 1451.815], ["M9", 60.102, 1457.148], ["M9", 66.102, 1446.482], ["M9", 66.102, 1451.815], ["M9", 66.102, 1457.148],
    ["M9", 4.102, 1496.482], ["M9", 4.102, 1501.815], ["M9", 10.102, 1496.482], ["M9", 10.102, 1501.815], ["M9", 16.102, 1496.482], ["M9", 16.102, 1501.815],
    ["M9", 104.102, 1496.482], ["M9", 104.102, 1501.815], ["M9", 110.102, 1496.482], ["M9", 110.102, 1501.815], ["M9", 116.102, 1496.482], ["M9", 116.102, 1501.815],
]
sources.VSS = [
    ["M9", 54.102, 1.815], ["M9", 54.102, 7.148], ["M9", 60.102, 1.815], ["M9", 60.102, 7.148], ["M9", 66.102, 1.815], ["M9", 66.102, 7.148],
    ["M9", 4.102, 46.482], ["M9", 4.102, 51.815], ["M9", 4.102, 57.148], ["M9", 10.102, 46.482], ["M9", 10.102, 51.815], ["M9", 10.102, 57.148], ["M9", 16.102, 46.482], ["M9", 16.102, 51.815], ["M9", 16.102, 57.148],
    ["M9", 104.102, 46.482], ["M9", 104.102, 51.815], ["M9", 104.102, 57.148], ["M9", 110.102, 46.482], ["M9", 110.102, 51.815], ["M9", 110.102, 57.148], ["M9", 116.102, 46.482], ["M9", 116.102, 51.815], ["M9", 116.102, 57.148],
    ["M9", 54.102, 96.482], ["M9", 54.102, 101.815], ["M9", 54.102, 107.148], ["M9", 60.102, 96.482], ["M9", 60.102, 101.815], ["M9", 60.102, 107.148], ["M9", 66.102, 96.482], ["M9", 66.102, 101.815], ["M9", 66.102, 107.148],
    ["M9", 4.102, 146.482], ["M9", 4.102, 151.815], ["M9", 4.102, 157.148], ["M9", 10.102, 146.482], ["M9", 10.102, 151.815], ["M9", 10.102, 157.148], ["M9", 16.102, 146.482], ["M9", 16.102, 151.815], ["M9", 16.102, 157.148],
    ["M9", 104.102, 146.482], ["M9", 104.102, 151.815], ["M9", 104.102, 157.148], ["M9", 110.102, 146.482], ["M9", 110.102, 151.815], ["M9", 110.102, 157.148], ["M9", 116.102, 146.482], ["M9", 116.102, 151.815], ["M9", 116.102, 157.148],
    ["M9", 54.102, 196.482], ["M9", 54.102, 201.815], ["M9", 54.102, 207.148], ["M9", 60.102, 196.482], ["M9", 60.102, 201.815], ["M9", 60.102, 207.148], ["M9", 66.102, 196.482], ["M9", 66.102, 201.815], ["M9", 66.102, 207.148],
    ["M9", 4.102, 246.482], ["M9", 4.102, 251.815], ["M9", 4.102, 257.148], ["M9", 10.102, 246.482], ["M9", 10.102, 251.815], ["M9", 10.102, 257.148], ["M9", 16.102, 246.482], ["M9", 16.102, 251.815], ["M9", 16.102, 257.148],
    ["M9", 104.102, 246.482], ["M9", 104.102, 251.815], ["M9", 104.102, 257.148], ["M9", 110.102, 246.482], ["M9", 110.102, 251.815], ["M9", 110.102, 257.148], ["M9", 116.102, 246.482], ["M9", 116.102, 251.815], ["M9", 116.102, 257.148],
    ["M9", 54.102, 296.482], ["M9", 54.102, 301.815], ["M9", 54.102, 307.148], ["M9", 60.102, 296.482], ["M9", 60.102, 301.815], ["M9", 60.102, 307.148], ["M9", 66.102, 296.482], ["M9", 66.102, 301.815], ["M9", 66.102, 307.148],
    ["M9", 4.102, 346.482], ["M9", 4.102, 351.815], ["M9", 4.102, 357.148], ["M9", 10.102, 346.482], ["M9", 10.102, 351.815], ["M9", 10.102, 357.148], ["M9", 16.102, 346.482], ["M9", 16.102, 351.815], ["M9", 16.102, 357.148],
    ["M9", 104.102, 346.482], ["M9", 104.102, 351.815], ["M9", 104.102, 357.148], ["M9", 110.102, 346.482], ["M9", 110.102, 351.815], ["M9", 110.102, 357.148], ["M9", 116.102, 346.482], ["M9", 116.102, 351.815], ["M9", 116.102, 357.148],
    ["M9", 54.102, 396.482], ["M9", 54.102, 401.815], ["M9", 54.102, 407.148], ["M9", 60.102, 396.482], ["M9", 60.102, 401.815], ["M9", 60.102, 407.148], ["M9", 66.102, 396.482], ["M9", 66.102, 401.815], ["M9", 66.102, 407.148],
    ["M9", 4.102, 446.482], ["M9", 4.102, 451.815], ["M9", 4.102, 457.148], ["M9", 10.102, 446.482], ["M9", 10.102, 451.815], ["M9", 10.102, 457.148], ["M9", 16.102, 446.482], ["M9", 16.102, 451.815], ["M9", 16.102, 457.148],
    ["M9", 104.102, 446.482], ["M9", 104.102, 451.815], ["M9", 104.102, 457.148], ["M9", 110.102, 446.482], ["M9", 110.102, 451.815], ["M9", 110.102, 457.148], ["M9", 116.102, 446.482], ["M9", 116.102, 451.815], ["M9", 116.102, 457.148],
    ["M9", 54.102, 496.482], ["M9", 54.102, 501.815], ["M9", 54.102, 507.148], ["M9", 60.102, 496.482], ["M9", 60.102, 501.815], ["M9", 60.102, 507.148], ["M9", 66.102, 496.482], ["M9", 66.102, 501.815], ["M9", 66.102, 507.148],
    ["M9", 4.102, 546.482], ["M9", 4.102, 551.815], ["M9", 4.102, 557.148], ["M9", 10.102, 546.482], ["M9", 10.102, 551.815], ["M9", 10.102, 557.148], ["M9", 16.102, 546.482], ["M9", 16.102, 551.815], ["M9", 16.102, 557.148],
    ["M9", 104.102, 546.482], ["M9", 104.102, 551.815], ["M9", 104.102, 557.148], ["M9", 110.102, 546.482], ["M9", 110.102, 551.815], ["M9", 110.102, 557.148], ["M9", 116.102, 546.482], ["M9", 116.102, 551.815], ["M9", 116.102, 557.148],
    ["M9", 54.102, 596.482], ["M9", 54.102, 601.815], ["M9", 54.102, 607.148], ["M9", 60.102, 596.482], ["M9", 60.102, 601.815], ["M9", 60.102, 607.148], ["M9", 66.102, 596.482], ["M9", 66.102, 601.815], ["M9", 66.102, 607.148],
    ["M9", 4.102, 646.482], ["M9", 4.102, 651.815], ["M9", 4.102, 657.148], ["M9", 10.102, 646.482], ["M9", 10.102, 651.815], ["M9", 10.102, 657.148], ["M9", 16.102, 646.482], ["M9", 16.102, 651.815], ["M9", 16.102, 657.148],
    ["M9", 104.102, 646.482], ["M9", 104.102, 651.815], ["M9", 104.102, 657.148], ["M9", 110.102, 646.482], ["M9", 110.102, 651.815], ["M9", 110.102, 657.148], ["M9", 116.102, 646.482], ["M9", 116.102, 651.815], ["M9", 116.102, 657.148],
    ["M9", 54.102, 696.482], ["M9", 54.102, 701.815], ["M9", 54.102, 707.148], ["M9", 60.102, 696.482], ["M9", 60.102, 701.815], ["M9", 60.102, 707.148], ["M9", 66.102, 696.482], ["M9", 66.102, 701.815], ["M9", 66.102, 707.148],
    ["M9", 4.102, 746.482], ["M9", 4.102, 751.815], ["M9", 4.102, 757.148], ["M9", 10.102, 746.482], ["M9", 10.102, 751.815], ["M9", 10.102, 757.148], ["M9", 16.102, 746.482], ["M9", 16.102, 751.815], ["M9", 16.102, 757.148],
    ["M9", 104.102, 746.482], ["M9", 104.102, 751.815], ["M9", 104.102, 757.148], ["M9", 110.102, 746.482], ["M9", 110.102, 751.815], ["M9", 110.102, 757.148], ["M9", 116.102, 746.482], ["M9", 116.102, 751.815], ["M9", 116.102, 757.148],
    ["M9", 54.102, 796.482], ["M9", 54.102, 801.815], ["M9", 54.102, 807.148], ["M9", 60.102, 796.482], ["M9", 60.102, 801.815], ["M9", 60.102, 807.148], ["M9", 66.102, 796.482], ["M9", 66.102, 801.815], ["M9", 66.102, 807.148],
    ["M9", 4.102, 846.482], ["M9", 4.102, 851.815], ["M9", 4.102, 857.148], ["M9", 10.102, 846.482], ["M9", 10.102, 851.815], ["M9", 10.102, 857.148], ["M9", 16.102, 846.482], ["M9", 16.102, 851.815], ["M9", 16.102, 857.148],
    ["M9", 104.102, 846.482], ["M9", 104.102, 851.815], ["M9", 104.102, 857.148], ["M9", 110.102, 846.482], ["M9", 110.102, 851.815], ["M9", 110.102, 857.148], ["M9", 116.102, 846.482], ["M9", 116.102, 851.815], ["M9", 116.102, 857.148],
    ["M9", 54.102, 896.482], ["M9", 54.102, 901.815], ["M9", 54.102, 907.148], ["M9", 60.102, 896.482], ["M9", 60.102, 901.815], ["M9", 60.102, 907.148], ["M9", 66.102, 896.482], ["M9", 66.102, 901.815], ["M9", 66.102, 907.148],
    ["M9", 4.102, 946.482], ["M9", 4.102, 951.815], ["M9", 4.102, 957.148], ["M9", 10.102, 946.482], ["M9", 10.102, 951.815], ["M9", 10.102, 957.148], ["M9", 16.102, 946.482], ["M9", 16.102, 951.815], ["M9", 16.102, 957.148],
    ["M9", 104.102, 946.482], ["M9", 104.102, 951.815], ["M9", 104.102, 957.148], ["M9", 110.102, 946.482], ["M9", 110.102, 951.815], ["M9", 110.102, 957.148], ["M9", 116.102, 946.482], ["M9", 116.102, 951.815], ["M9", 116.102, 957.148],
    ["M9", 54.102, 996.482], ["M9", 54.102, 1001.815], ["M9", 54.102, 1007.148], ["M9", 60.102, 996.482], ["M9", 60.102, 1001.815], ["M9", 60.102, 1007.148], ["M9", 66.102, 996.482], ["M9", 66.102, 1001.815], ["M9", 66.102, 1007.148],
    ["M9", 4.102, 1046.482], ["M9", 4.102, 1051.815], ["M9", 4.102, 1057.148], ["M9", 10.102, 1046.482], ["M9", 10.102, 1051.815], ["M9", 10.102, 1057.148], ["M9", 16.102, 1046.482], ["M9", 16.102, 1051.815], ["M9", 16.102, 1057.148],
    ["M9", 104.102, 1046.482], ["M9", 104.102, 1051.815], ["M9", 104.102, 1057.148], ["M9", 110.102, 1046.482], ["M9", 110.102, 1051.815], ["M9", 110.102, 1057.148], ["M9", 116.102, 1046.482], ["M9", 116.102, 1051.815], ["M9", 116.102, 1057.148],
    ["M9", 54.102, 1096.482], ["M9", 54.102, 1101.815], ["M9", 54.102, 1107.148], ["M9", 60.102, 1096.482], ["M9", 60.102, 1101.815], ["M9", 60.102, 1107.148], ["M9", 66.102, 1096.482], ["M9", 66.102, 1101.815], ["M9", 66.102, 1107.148],
    ["M9", 4.102, 1146.482], ["M9", 4.102, 1151.815], ["M9", 4.102, 1157.148], ["M9", 10.102, 1146.482], ["M9", 10.102, 1151.815], ["M9", 10.102, 1157.148], ["M9", 16.102, 1146.482], ["M9", 16.102, 1151.815], ["M9", 16.102, 1157.148],
    ["M9", 104.102, 1146.482], ["M9", 104.102, 1151.815], ["M9", 104.102, 1157.148], ["M9", 110.102, 1146.482], ["M9", 110.102, 1151.815], ["M9", 110.102, 1157.148], ["M9", 116.102, 1146.482], ["M9", 116.102, 1151.815], ["M9", 116.102, 1157.148],
    ["M9", 54.102, 1196.482], ["M9", 54.102, 1201.815], ["M9", 54.102, 1207.148], ["M9", 60.102, 1196.482], ["M9", 60.102, 1201.815], ["M9", 60.102, 1207.148], ["M9", 66.102, 1196.482], ["M9", 66.102, 1201.815], ["M9", 66.102, 1207.148],
    ["M9", 4.102, 1246.482], ["M9", 4.102, 1251.815], ["M9", 4.102, 1257.148], ["M9", 10.102, 1246.482], ["M9", 10.102, 1251.815], ["M9", 10.102, 1257.148], ["M9", 16.102, 1246.482], ["M9", 16.102, 1251.815], ["M9", 16.102, 1257.148],
    ["M9", 104.102, 1246.482], ["M9", 104.102, 1251.815], ["M9", 104.102, 1257.148], ["M9", 110.102, 1246.482], ["M9", 110.102, 1251.815], ["M9", 110.102, 1257.148], ["M9", 116.102, 1246.482], ["M9", 116.102, 1251.815], ["M9", 116.102, 1257.148],
    ["M9", 54.102, 1296.482], ["M9", 54.102, 1301.815], ["M9", 54.102, 1307.148], ["M9", 60.102, 1296.482], ["M9", 60.102, 1301.815], ["M9", 60.102, 1307.148], ["M9", 66.102, 1296.482], ["M9", 66.102, 1301.815], ["M9", 66.102, 1307.148],
    ["M9", 4.102, 1346.482], ["M9", 4.102, 1351.815], ["M9", 4.102, 1357.148], ["M9", 10.102, 1346.482], ["M9", 10.102, 1351.815], ["M9", 10.102, 1357.148], ["M9", 16.102, 1346.482], ["M9", 16.102, 1351.815], ["M9", 16.102, 1357.148],
    ["M9", 104.102, 1346.482], ["M9", 104.102, 1351.815], ["M9", 104.102, 1357.148], ["M9", 110.102, 1346.482], ["M9", 110.102, 1351.815], ["M9", 110.102, 1357.148], ["M9", 116.102, 1346.482], ["M9", 116.102, 1351.815], ["M9", 116.102, 1357.148],
    ["M9", 54.102, 1396.482], ["M9", 54.102, 1401.815], ["M9", 54.102, 1407.148], ["M9", 60.102, 1396.482], ["M9", 60.102, 1401.815], ["M9", 60.102, 1407.148], ["M9", 66.102, 1396.482], ["M9", 66.102, 1401.815], ["M9", 66.102, 1407.148],
    ["M9", 4.102, 1446.482], ["M9", 4.102, 1451.815], ["M9", 4.102, 1457.148], ["M9", 10.102, 1446.482], ["M9", 10.102, 1451.815], ["M9", 10.102, 1457.148], ["M9", 16.102, 1446.482], ["M9", 16.102, 1451.815], ["M9", 16.102, 1457.148],
    ["M9", 104.102, 1446.482], ["M9", 104.102, 1451.815], ["M9", 104.102, 1457.148], ["M9", 110.102, 1446.482], ["M9", 110.102, 1451.815], ["M9", 110.102, 1457.148], ["M9", 116.102, 1446.482], ["M9", 116.102, 1451.815], ["M9", 116.102, 1457.148],
    ["M9", 54.102, 1496.482], ["M9", 54.102, 1501.815], ["M9", 60.102, 1496.482], ["M9", 60.102, 1501.815], ["M9", 66.102, 1496.482], ["M9", 66.102, 1501.815],
]
# bump sources end

# the tile's views that the top is built on, committed with their generator
[[rebuilt]]
committed = "views/sds_tile/*.lef"
built = "build/views/sds_tile/*.lef"

[[rebuilt]]
committed = "views/sds_tile/*.lib"
built = "build/views/sds_tile/*.lib"
