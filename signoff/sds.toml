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
# bump sources: nine points on the M9 fingers under each 16 um pad of the 50 um grid, a copy of what the top's
# power-grid stage (flow/sds/5_pdn.tcl) writes; make bump-sources checks the copy, scripts/bump_sources.py write renews it
# bump sources begin
sources.VDD = [
    ["M9", 4.102, 3.502], ["M9", 4.102, 8.835], ["M9", 4.102, 14.168], ["M9", 10.102, 3.502], ["M9", 10.102, 8.835], ["M9", 10.102, 14.168], ["M9", 16.102, 3.502], ["M9", 16.102, 8.835], ["M9", 16.102, 14.168],
    ["M9", 104.102, 3.502], ["M9", 104.102, 8.835], ["M9", 104.102, 14.168], ["M9", 110.102, 3.502], ["M9", 110.102, 8.835], ["M9", 110.102, 14.168], ["M9", 116.102, 3.502], ["M9", 116.102, 8.835], ["M9", 116.102, 14.168],
    ["M9", 54.102, 53.502], ["M9", 54.102, 58.835], ["M9", 54.102, 64.168], ["M9", 60.102, 53.502], ["M9", 60.102, 58.835], ["M9", 60.102, 64.168], ["M9", 66.102, 53.502], ["M9", 66.102, 58.835], ["M9", 66.102, 64.168],
    ["M9", 4.102, 103.502], ["M9", 4.102, 108.835], ["M9", 4.102, 114.168], ["M9", 10.102, 103.502], ["M9", 10.102, 108.835], ["M9", 10.102, 114.168], ["M9", 16.102, 103.502], ["M9", 16.102, 108.835], ["M9", 16.102, 114.168],
    ["M9", 104.102, 103.502], ["M9", 104.102, 108.835], ["M9", 104.102, 114.168], ["M9", 110.102, 103.502], ["M9", 110.102, 108.835], ["M9", 110.102, 114.168], ["M9", 116.102, 103.502], ["M9", 116.102, 108.835], ["M9", 116.102, 114.168],
    ["M9", 54.102, 153.502], ["M9", 54.102, 158.835], ["M9", 54.102, 164.168], ["M9", 60.102, 153.502], ["M9", 60.102, 158.835], ["M9", 60.102, 164.168], ["M9", 66.102, 153.502], ["M9", 66.102, 158.835], ["M9", 66.102, 164.168],
    ["M9", 4.102, 203.502], ["M9", 4.102, 208.835], ["M9", 4.102, 214.168], ["M9", 10.102, 203.502], ["M9", 10.102, 208.835], ["M9", 10.102, 214.168], ["M9", 16.102, 203.502], ["M9", 16.102, 208.835], ["M9", 16.102, 214.168],
    ["M9", 104.102, 203.502], ["M9", 104.102, 208.835], ["M9", 104.102, 214.168], ["M9", 110.102, 203.502], ["M9", 110.102, 208.835], ["M9", 110.102, 214.168], ["M9", 116.102, 203.502], ["M9", 116.102, 208.835], ["M9", 116.102, 214.168],
    ["M9", 54.102, 253.502], ["M9", 54.102, 258.835], ["M9", 54.102, 264.168], ["M9", 60.102, 253.502], ["M9", 60.102, 258.835], ["M9", 60.102, 264.168], ["M9", 66.102, 253.502], ["M9", 66.102, 258.835], ["M9", 66.102, 264.168],
    ["M9", 4.102, 303.502], ["M9", 4.102, 308.835], ["M9", 4.102, 314.168], ["M9", 10.102, 303.502], ["M9", 10.102, 308.835], ["M9", 10.102, 314.168], ["M9", 16.102, 303.502], ["M9", 16.102, 308.835], ["M9", 16.102, 314.168],
    ["M9", 104.102, 303.502], ["M9", 104.102, 308.835], ["M9", 104.102, 314.168], ["M9", 110.102, 303.502], ["M9", 110.102, 308.835], ["M9", 110.102, 314.168], ["M9", 116.102, 303.502], ["M9", 116.102, 308.835], ["M9", 116.102, 314.168],
    ["M9", 54.102, 353.502], ["M9", 54.102, 358.835], ["M9", 54.102, 364.168], ["M9", 60.102, 353.502], ["M9", 60.102, 358.835], ["M9", 60.102, 364.168], ["M9", 66.102, 353.502], ["M9", 66.102, 358.835], ["M9", 66.102, 364.168],
    ["M9", 4.102, 403.502], ["M9", 4.102, 408.835], ["M9", 4.102, 414.168], ["M9", 10.102, 403.502], ["M9", 10.102, 408.835], ["M9", 10.102, 414.168], ["M9", 16.102, 403.502], ["M9", 16.102, 408.835], ["M9", 16.102, 414.168],
    ["M9", 104.102, 403.502], ["M9", 104.102, 408.835], ["M9", 104.102, 414.168], ["M9", 110.102, 403.502], ["M9", 110.102, 408.835], ["M9", 110.102, 414.168], ["M9", 116.102, 403.502], ["M9", 116.102, 408.835], ["M9", 116.102, 414.168],
    ["M9", 54.102, 453.502], ["M9", 54.102, 458.835], ["M9", 54.102, 464.168], ["M9", 60.102, 453.502], ["M9", 60.102, 458.835], ["M9", 60.102, 464.168], ["M9", 66.102, 453.502], ["M9", 66.102, 458.835], ["M9", 66.102, 464.168],
    ["M9", 4.102, 503.502], ["M9", 4.102, 508.835], ["M9", 4.102, 514.168], ["M9", 10.102, 503.502], ["M9", 10.102, 508.835], ["M9", 10.102, 514.168], ["M9", 16.102, 503.502], ["M9", 16.102, 508.835], ["M9", 16.102, 514.168],
    ["M9", 104.102, 503.502], ["M9", 104.102, 508.835], ["M9", 104.102, 514.168], ["M9", 110.102, 503.502], ["M9", 110.102, 508.835], ["M9", 110.102, 514.168], ["M9", 116.102, 503.502], ["M9", 116.102, 508.835], ["M9", 116.102, 514.168],
    ["M9", 54.102, 553.502], ["M9", 54.102, 558.835], ["M9", 54.102, 564.168], ["M9", 60.102, 553.502], ["M9", 60.102, 558.835], ["M9", 60.102, 564.168], ["M9", 66.102, 553.502], ["M9", 66.102, 558.835], ["M9", 66.102, 564.168],
    ["M9", 4.102, 603.502], ["M9", 4.102, 608.835], ["M9", 4.102, 614.168], ["M9", 10.102, 603.502], ["M9", 10.102, 608.835], ["M9", 10.102, 614.168], ["M9", 16.102, 603.502], ["M9", 16.102, 608.835], ["M9", 16.102, 614.168],
    ["M9", 104.102, 603.502], ["M9", 104.102, 608.835], ["M9", 104.102, 614.168], ["M9", 110.102, 603.502], ["M9", 110.102, 608.835], ["M9", 110.102, 614.168], ["M9", 116.102, 603.502], ["M9", 116.102, 608.835], ["M9", 116.102, 614.168],
    ["M9", 54.102, 653.502], ["M9", 54.102, 658.835], ["M9", 54.102, 664.168], ["M9", 60.102, 653.502], ["M9", 60.102, 658.835], ["M9", 60.102, 664.168], ["M9", 66.102, 653.502], ["M9", 66.102, 658.835], ["M9", 66.102, 664.168],
    ["M9", 4.102, 703.502], ["M9", 4.102, 708.835], ["M9", 4.102, 714.168], ["M9", 10.102, 703.502], ["M9", 10.102, 708.835], ["M9", 10.102, 714.168], ["M9", 16.102, 703.502], ["M9", 16.102, 708.835], ["M9", 16.102, 714.168],
    ["M9", 104.102, 703.502], ["M9", 104.102, 708.835], ["M9", 104.102, 714.168], ["M9", 110.102, 703.502], ["M9", 110.102, 708.835], ["M9", 110.102, 714.168], ["M9", 116.102, 703.502], ["M9", 116.102, 708.835], ["M9", 116.102, 714.168],
    ["M9", 54.102, 753.502], ["M9", 54.102, 758.835], ["M9", 54.102, 764.168], ["M9", 60.102, 753.502], ["M9", 60.102, 758.835], ["M9", 60.102, 764.168], ["M9", 66.102, 753.502], ["M9", 66.102, 758.835], ["M9", 66.102, 764.168],
    ["M9", 4.102, 803.502], ["M9", 4.102, 808.835], ["M9", 4.102, 814.168], ["M9", 10.102, 803.502], ["M9", 10.102, 808.835], ["M9", 10.102, 814.168], ["M9", 16.102, 803.502], ["M9", 16.102, 808.835], ["M9", 16.102, 814.168],
    ["M9", 104.102, 803.502], ["M9", 104.102, 808.835], ["M9", 104.102, 814.168], ["M9", 110.102, 803.502], ["M9", 110.102, 808.835], ["M9", 110.102, 814.168], ["M9", 116.102, 803.502], ["M9", 116.102, 808.835], ["M9", 116.102, 814.168],
    ["M9", 54.102, 853.502], ["M9", 54.102, 858.835], ["M9", 54.102, 864.168], ["M9", 60.102, 853.502], ["M9", 60.102, 858.835], ["M9", 60.102, 864.168], ["M9", 66.102, 853.502], ["M9", 66.102, 858.835], ["M9", 66.102, 864.168],
    ["M9", 4.102, 903.502], ["M9", 4.102, 908.835], ["M9", 4.102, 914.168], ["M9", 10.102, 903.502], ["M9", 10.102, 908.835], ["M9", 10.102, 914.168], ["M9", 16.102, 903.502], ["M9", 16.102, 908.835], ["M9", 16.102, 914.168],
    ["M9", 104.102, 903.502], ["M9", 104.102, 908.835], ["M9", 104.102, 914.168], ["M9", 110.102, 903.502], ["M9", 110.102, 908.835], ["M9", 110.102, 914.168], ["M9", 116.102, 903.502], ["M9", 116.102, 908.835], ["M9", 116.102, 914.168],
    ["M9", 54.102, 953.502], ["M9", 54.102, 958.835], ["M9", 54.102, 964.168], ["M9", 60.102, 953.502], ["M9", 60.102, 958.835], ["M9", 60.102, 964.168], ["M9", 66.102, 953.502], ["M9", 66.102, 958.835], ["M9", 66.102, 964.168],
    ["M9", 4.102, 1003.502], ["M9", 4.102, 1008.835], ["M9", 4.102, 1014.168], ["M9", 10.102, 1003.502], ["M9", 10.102, 1008.835], ["M9", 10.102, 1014.168], ["M9", 16.102, 1003.502], ["M9", 16.102, 1008.835], ["M9", 16.102, 1014.168],
    ["M9", 104.102, 1003.502], ["M9", 104.102, 1008.835], ["M9", 104.102, 1014.168], ["M9", 110.102, 1003.502], ["M9", 110.102, 1008.835], ["M9", 110.102, 1014.168], ["M9", 116.102, 1003.502], ["M9", 116.102, 1008.835], ["M9", 116.102, 1014.168],
    ["M9", 54.102, 1053.502], ["M9", 54.102, 1058.835], ["M9", 54.102, 1064.168], ["M9", 60.102, 1053.502], ["M9", 60.102, 1058.835], ["M9", 60.102, 1064.168], ["M9", 66.102, 1053.502], ["M9", 66.102, 1058.835], ["M9", 66.102, 1064.168],
    ["M9", 4.102, 1103.502], ["M9", 4.102, 1108.835], ["M9", 4.102, 1114.168], ["M9", 10.102, 1103.502], ["M9", 10.102, 1108.835], ["M9", 10.102, 1114.168], ["M9", 16.102, 1103.502], ["M9", 16.102, 1108.835], ["M9", 16.102, 1114.168],
    ["M9", 104.102, 1103.502], ["M9", 104.102, 1108.835], ["M9", 104.102, 1114.168], ["M9", 110.102, 1103.502], ["M9", 110.102, 1108.835], ["M9", 110.102, 1114.168], ["M9", 116.102, 1103.502], ["M9", 116.102, 1108.835], ["M9", 116.102, 1114.168],
    ["M9", 54.102, 1153.502], ["M9", 54.102, 1158.835], ["M9", 54.102, 1164.168], ["M9", 60.102, 1153.502], ["M9", 60.102, 1158.835], ["M9", 60.102, 1164.168], ["M9", 66.102, 1153.502], ["M9", 66.102, 1158.835], ["M9", 66.102, 1164.168],
    ["M9", 4.102, 1203.502], ["M9", 4.102, 1208.835], ["M9", 4.102, 1214.168], ["M9", 10.102, 1203.502], ["M9", 10.102, 1208.835], ["M9", 10.102, 1214.168], ["M9", 16.102, 1203.502], ["M9", 16.102, 1208.835], ["M9", 16.102, 1214.168],
    ["M9", 104.102, 1203.502], ["M9", 104.102, 1208.835], ["M9", 104.102, 1214.168], ["M9", 110.102, 1203.502], ["M9", 110.102, 1208.835], ["M9", 110.102, 1214.168], ["M9", 116.102, 1203.502], ["M9", 116.102, 1208.835], ["M9", 116.102, 1214.168],
    ["M9", 54.102, 1253.502], ["M9", 54.102, 1258.835], ["M9", 54.102, 1264.168], ["M9", 60.102, 1253.502], ["M9", 60.102, 1258.835], ["M9", 60.102, 1264.168], ["M9", 66.102, 1253.502], ["M9", 66.102, 1258.835], ["M9", 66.102, 1264.168],
    ["M9", 4.102, 1303.502], ["M9", 4.102, 1308.835], ["M9", 4.102, 1314.168], ["M9", 10.102, 1303.502], ["M9", 10.102, 1308.835], ["M9", 10.102, 1314.168], ["M9", 16.102, 1303.502], ["M9", 16.102, 1308.835], ["M9", 16.102, 1314.168],
    ["M9", 104.102, 1303.502], ["M9", 104.102, 1308.835], ["M9", 104.102, 1314.168], ["M9", 110.102, 1303.502], ["M9", 110.102, 1308.835], ["M9", 110.102, 1314.168], ["M9", 116.102, 1303.502], ["M9", 116.102, 1308.835], ["M9", 116.102, 1314.168],
    ["M9", 54.102, 1353.502], ["M9", 54.102, 1358.835], ["M9", 54.102, 1364.168], ["M9", 60.102, 1353.502], ["M9", 60.102, 1358.835], ["M9", 60.102, 1364.168], ["M9", 66.102, 1353.502], ["M9", 66.102, 1358.835], ["M9", 66.102, 1364.168],
    ["M9", 4.102, 1403.502], ["M9", 4.102, 1408.835], ["M9", 4.102, 1414.168], ["M9", 10.102, 1403.502], ["M9", 10.102, 1408.835], ["M9", 10.102, 1414.168], ["M9", 16.102, 1403.502], ["M9", 16.102, 1408.835], ["M9", 16.102, 1414.168],
    ["M9", 104.102, 1403.502], ["M9", 104.102, 1408.835], ["M9", 104.102, 1414.168], ["M9", 110.102, 1403.502], ["M9", 110.102, 1408.835], ["M9", 110.102, 1414.168], ["M9", 116.102, 1403.502], ["M9", 116.102, 1408.835], ["M9", 116.102, 1414.168],
    ["M9", 54.102, 1453.502], ["M9", 54.102, 1458.835], ["M9", 54.102, 1464.168], ["M9", 60.102, 1453.502], ["M9", 60.102, 1458.835], ["M9", 60.102, 1464.168], ["M9", 66.102, 1453.502], ["M9", 66.102, 1458.835], ["M9", 66.102, 1464.168],
    ["M9", 4.102, 1503.502], ["M9", 4.102, 1508.835], ["M9", 4.102, 1514.168], ["M9", 10.102, 1503.502], ["M9", 10.102, 1508.835], ["M9", 10.102, 1514.168], ["M9", 16.102, 1503.502], ["M9", 16.102, 1508.835], ["M9", 16.102, 1514.168],
    ["M9", 104.102, 1503.502], ["M9", 104.102, 1508.835], ["M9", 104.102, 1514.168], ["M9", 110.102, 1503.502], ["M9", 110.102, 1508.835], ["M9", 110.102, 1514.168], ["M9", 116.102, 1503.502], ["M9", 116.102, 1508.835], ["M9", 116.102, 1514.168],
]
sources.VSS = [
    ["M9", 54.102, 3.502], ["M9", 54.102, 8.835], ["M9", 54.102, 14.168], ["M9", 60.102, 3.502], ["M9", 60.102, 8.835], ["M9", 60.102, 14.168], ["M9", 66.102, 3.502], ["M9", 66.102, 8.835], ["M9", 66.102, 14.168],
    ["M9", 4.102, 53.502], ["M9", 4.102, 58.835], ["M9", 4.102, 64.168], ["M9", 10.102, 53.502], ["M9", 10.102, 58.835], ["M9", 10.102, 64.168], ["M9", 16.102, 53.502], ["M9", 16.102, 58.835], ["M9", 16.102, 64.168],
    ["M9", 104.102, 53.502], ["M9", 104.102, 58.835], ["M9", 104.102, 64.168], ["M9", 110.102, 53.502], ["M9", 110.102, 58.835], ["M9", 110.102, 64.168], ["M9", 116.102, 53.502], ["M9", 116.102, 58.835], ["M9", 116.102, 64.168],
    ["M9", 54.102, 103.502], ["M9", 54.102, 108.835], ["M9", 54.102, 114.168], ["M9", 60.102, 103.502], ["M9", 60.102, 108.835], ["M9", 60.102, 114.168], ["M9", 66.102, 103.502], ["M9", 66.102, 108.835], ["M9", 66.102, 114.168],
    ["M9", 4.102, 153.502], ["M9", 4.102, 158.835], ["M9", 4.102, 164.168], ["M9", 10.102, 153.502], ["M9", 10.102, 158.835], ["M9", 10.102, 164.168], ["M9", 16.102, 153.502], ["M9", 16.102, 158.835], ["M9", 16.102, 164.168],
    ["M9", 104.102, 153.502], ["M9", 104.102, 158.835], ["M9", 104.102, 164.168], ["M9", 110.102, 153.502], ["M9", 110.102, 158.835], ["M9", 110.102, 164.168], ["M9", 116.102, 153.502], ["M9", 116.102, 158.835], ["M9", 116.102, 164.168],
    ["M9", 54.102, 203.502], ["M9", 54.102, 208.835], ["M9", 54.102, 214.168], ["M9", 60.102, 203.502], ["M9", 60.102, 208.835], ["M9", 60.102, 214.168], ["M9", 66.102, 203.502], ["M9", 66.102, 208.835], ["M9", 66.102, 214.168],
    ["M9", 4.102, 253.502], ["M9", 4.102, 258.835], ["M9", 4.102, 264.168], ["M9", 10.102, 253.502], ["M9", 10.102, 258.835], ["M9", 10.102, 264.168], ["M9", 16.102, 253.502], ["M9", 16.102, 258.835], ["M9", 16.102, 264.168],
    ["M9", 104.102, 253.502], ["M9", 104.102, 258.835], ["M9", 104.102, 264.168], ["M9", 110.102, 253.502], ["M9", 110.102, 258.835], ["M9", 110.102, 264.168], ["M9", 116.102, 253.502], ["M9", 116.102, 258.835], ["M9", 116.102, 264.168],
    ["M9", 54.102, 303.502], ["M9", 54.102, 308.835], ["M9", 54.102, 314.168], ["M9", 60.102, 303.502], ["M9", 60.102, 308.835], ["M9", 60.102, 314.168], ["M9", 66.102, 303.502], ["M9", 66.102, 308.835], ["M9", 66.102, 314.168],
    ["M9", 4.102, 353.502], ["M9", 4.102, 358.835], ["M9", 4.102, 364.168], ["M9", 10.102, 353.502], ["M9", 10.102, 358.835], ["M9", 10.102, 364.168], ["M9", 16.102, 353.502], ["M9", 16.102, 358.835], ["M9", 16.102, 364.168],
    ["M9", 104.102, 353.502], ["M9", 104.102, 358.835], ["M9", 104.102, 364.168], ["M9", 110.102, 353.502], ["M9", 110.102, 358.835], ["M9", 110.102, 364.168], ["M9", 116.102, 353.502], ["M9", 116.102, 358.835], ["M9", 116.102, 364.168],
    ["M9", 54.102, 403.502], ["M9", 54.102, 408.835], ["M9", 54.102, 414.168], ["M9", 60.102, 403.502], ["M9", 60.102, 408.835], ["M9", 60.102, 414.168], ["M9", 66.102, 403.502], ["M9", 66.102, 408.835], ["M9", 66.102, 414.168],
    ["M9", 4.102, 453.502], ["M9", 4.102, 458.835], ["M9", 4.102, 464.168], ["M9", 10.102, 453.502], ["M9", 10.102, 458.835], ["M9", 10.102, 464.168], ["M9", 16.102, 453.502], ["M9", 16.102, 458.835], ["M9", 16.102, 464.168],
    ["M9", 104.102, 453.502], ["M9", 104.102, 458.835], ["M9", 104.102, 464.168], ["M9", 110.102, 453.502], ["M9", 110.102, 458.835], ["M9", 110.102, 464.168], ["M9", 116.102, 453.502], ["M9", 116.102, 458.835], ["M9", 116.102, 464.168],
    ["M9", 54.102, 503.502], ["M9", 54.102, 508.835], ["M9", 54.102, 514.168], ["M9", 60.102, 503.502], ["M9", 60.102, 508.835], ["M9", 60.102, 514.168], ["M9", 66.102, 503.502], ["M9", 66.102, 508.835], ["M9", 66.102, 514.168],
    ["M9", 4.102, 553.502], ["M9", 4.102, 558.835], ["M9", 4.102, 564.168], ["M9", 10.102, 553.502], ["M9", 10.102, 558.835], ["M9", 10.102, 564.168], ["M9", 16.102, 553.502], ["M9", 16.102, 558.835], ["M9", 16.102, 564.168],
    ["M9", 104.102, 553.502], ["M9", 104.102, 558.835], ["M9", 104.102, 564.168], ["M9", 110.102, 553.502], ["M9", 110.102, 558.835], ["M9", 110.102, 564.168], ["M9", 116.102, 553.502], ["M9", 116.102, 558.835], ["M9", 116.102, 564.168],
    ["M9", 54.102, 603.502], ["M9", 54.102, 608.835], ["M9", 54.102, 614.168], ["M9", 60.102, 603.502], ["M9", 60.102, 608.835], ["M9", 60.102, 614.168], ["M9", 66.102, 603.502], ["M9", 66.102, 608.835], ["M9", 66.102, 614.168],
    ["M9", 4.102, 653.502], ["M9", 4.102, 658.835], ["M9", 4.102, 664.168], ["M9", 10.102, 653.502], ["M9", 10.102, 658.835], ["M9", 10.102, 664.168], ["M9", 16.102, 653.502], ["M9", 16.102, 658.835], ["M9", 16.102, 664.168],
    ["M9", 104.102, 653.502], ["M9", 104.102, 658.835], ["M9", 104.102, 664.168], ["M9", 110.102, 653.502], ["M9", 110.102, 658.835], ["M9", 110.102, 664.168], ["M9", 116.102, 653.502], ["M9", 116.102, 658.835], ["M9", 116.102, 664.168],
    ["M9", 54.102, 703.502], ["M9", 54.102, 708.835], ["M9", 54.102, 714.168], ["M9", 60.102, 703.502], ["M9", 60.102, 708.835], ["M9", 60.102, 714.168], ["M9", 66.102, 703.502], ["M9", 66.102, 708.835], ["M9", 66.102, 714.168],
    ["M9", 4.102, 753.502], ["M9", 4.102, 758.835], ["M9", 4.102, 764.168], ["M9", 10.102, 753.502], ["M9", 10.102, 758.835], ["M9", 10.102, 764.168], ["M9", 16.102, 753.502], ["M9", 16.102, 758.835], ["M9", 16.102, 764.168],
    ["M9", 104.102, 753.502], ["M9", 104.102, 758.835], ["M9", 104.102, 764.168], ["M9", 110.102, 753.502], ["M9", 110.102, 758.835], ["M9", 110.102, 764.168], ["M9", 116.102, 753.502], ["M9", 116.102, 758.835], ["M9", 116.102, 764.168],
    ["M9", 54.102, 803.502], ["M9", 54.102, 808.835], ["M9", 54.102, 814.168], ["M9", 60.102, 803.502], ["M9", 60.102, 808.835], ["M9", 60.102, 814.168], ["M9", 66.102, 803.502], ["M9", 66.102, 808.835], ["M9", 66.102, 814.168],
    ["M9", 4.102, 853.502], ["M9", 4.102, 858.835], ["M9", 4.102, 864.168], ["M9", 10.102, 853.502], ["M9", 10.102, 858.835], ["M9", 10.102, 864.168], ["M9", 16.102, 853.502], ["M9", 16.102, 858.835], ["M9", 16.102, 864.168],
    ["M9", 104.102, 853.502], ["M9", 104.102, 858.835], ["M9", 104.102, 864.168], ["M9", 110.102, 853.502], ["M9", 110.102, 858.835], ["M9", 110.102, 864.168], ["M9", 116.102, 853.502], ["M9", 116.102, 858.835], ["M9", 116.102, 864.168],
    ["M9", 54.102, 903.502], ["M9", 54.102, 908.835], ["M9", 54.102, 914.168], ["M9", 60.102, 903.502], ["M9", 60.102, 908.835], ["M9", 60.102, 914.168], ["M9", 66.102, 903.502], ["M9", 66.102, 908.835], ["M9", 66.102, 914.168],
    ["M9", 4.102, 953.502], ["M9", 4.102, 958.835], ["M9", 4.102, 964.168], ["M9", 10.102, 953.502], ["M9", 10.102, 958.835], ["M9", 10.102, 964.168], ["M9", 16.102, 953.502], ["M9", 16.102, 958.835], ["M9", 16.102, 964.168],
    ["M9", 104.102, 953.502], ["M9", 104.102, 958.835], ["M9", 104.102, 964.168], ["M9", 110.102, 953.502], ["M9", 110.102, 958.835], ["M9", 110.102, 964.168], ["M9", 116.102, 953.502], ["M9", 116.102, 958.835], ["M9", 116.102, 964.168],
    ["M9", 54.102, 1003.502], ["M9", 54.102, 1008.835], ["M9", 54.102, 1014.168], ["M9", 60.102, 1003.502], ["M9", 60.102, 1008.835], ["M9", 60.102, 1014.168], ["M9", 66.102, 1003.502], ["M9", 66.102, 1008.835], ["M9", 66.102, 1014.168],
    ["M9", 4.102, 1053.502], ["M9", 4.102, 1058.835], ["M9", 4.102, 1064.168], ["M9", 10.102, 1053.502], ["M9", 10.102, 1058.835], ["M9", 10.102, 1064.168], ["M9", 16.102, 1053.502], ["M9", 16.102, 1058.835], ["M9", 16.102, 1064.168],
    ["M9", 104.102, 1053.502], ["M9", 104.102, 1058.835], ["M9", 104.102, 1064.168], ["M9", 110.102, 1053.502], ["M9", 110.102, 1058.835], ["M9", 110.102, 1064.168], ["M9", 116.102, 1053.502], ["M9", 116.102, 1058.835], ["M9", 116.102, 1064.168],
    ["M9", 54.102, 1103.502], ["M9", 54.102, 1108.835], ["M9", 54.102, 1114.168], ["M9", 60.102, 1103.502], ["M9", 60.102, 1108.835], ["M9", 60.102, 1114.168], ["M9", 66.102, 1103.502], ["M9", 66.102, 1108.835], ["M9", 66.102, 1114.168],
    ["M9", 4.102, 1153.502], ["M9", 4.102, 1158.835], ["M9", 4.102, 1164.168], ["M9", 10.102, 1153.502], ["M9", 10.102, 1158.835], ["M9", 10.102, 1164.168], ["M9", 16.102, 1153.502], ["M9", 16.102, 1158.835], ["M9", 16.102, 1164.168],
    ["M9", 104.102, 1153.502], ["M9", 104.102, 1158.835], ["M9", 104.102, 1164.168], ["M9", 110.102, 1153.502], ["M9", 110.102, 1158.835], ["M9", 110.102, 1164.168], ["M9", 116.102, 1153.502], ["M9", 116.102, 1158.835], ["M9", 116.102, 1164.168],
    ["M9", 54.102, 1203.502], ["M9", 54.102, 1208.835], ["M9", 54.102, 1214.168], ["M9", 60.102, 1203.502], ["M9", 60.102, 1208.835], ["M9", 60.102, 1214.168], ["M9", 66.102, 1203.502], ["M9", 66.102, 1208.835], ["M9", 66.102, 1214.168],
    ["M9", 4.102, 1253.502], ["M9", 4.102, 1258.835], ["M9", 4.102, 1264.168], ["M9", 10.102, 1253.502], ["M9", 10.102, 1258.835], ["M9", 10.102, 1264.168], ["M9", 16.102, 1253.502], ["M9", 16.102, 1258.835], ["M9", 16.102, 1264.168],
    ["M9", 104.102, 1253.502], ["M9", 104.102, 1258.835], ["M9", 104.102, 1264.168], ["M9", 110.102, 1253.502], ["M9", 110.102, 1258.835], ["M9", 110.102, 1264.168], ["M9", 116.102, 1253.502], ["M9", 116.102, 1258.835], ["M9", 116.102, 1264.168],
    ["M9", 54.102, 1303.502], ["M9", 54.102, 1308.835], ["M9", 54.102, 1314.168], ["M9", 60.102, 1303.502], ["M9", 60.102, 1308.835], ["M9", 60.102, 1314.168], ["M9", 66.102, 1303.502], ["M9", 66.102, 1308.835], ["M9", 66.102, 1314.168],
    ["M9", 4.102, 1353.502], ["M9", 4.102, 1358.835], ["M9", 4.102, 1364.168], ["M9", 10.102, 1353.502], ["M9", 10.102, 1358.835], ["M9", 10.102, 1364.168], ["M9", 16.102, 1353.502], ["M9", 16.102, 1358.835], ["M9", 16.102, 1364.168],
    ["M9", 104.102, 1353.502], ["M9", 104.102, 1358.835], ["M9", 104.102, 1364.168], ["M9", 110.102, 1353.502], ["M9", 110.102, 1358.835], ["M9", 110.102, 1364.168], ["M9", 116.102, 1353.502], ["M9", 116.102, 1358.835], ["M9", 116.102, 1364.168],
    ["M9", 54.102, 1403.502], ["M9", 54.102, 1408.835], ["M9", 54.102, 1414.168], ["M9", 60.102, 1403.502], ["M9", 60.102, 1408.835], ["M9", 60.102, 1414.168], ["M9", 66.102, 1403.502], ["M9", 66.102, 1408.835], ["M9", 66.102, 1414.168],
    ["M9", 4.102, 1453.502], ["M9", 4.102, 1458.835], ["M9", 4.102, 1464.168], ["M9", 10.102, 1453.502], ["M9", 10.102, 1458.835], ["M9", 10.102, 1464.168], ["M9", 16.102, 1453.502], ["M9", 16.102, 1458.835], ["M9", 16.102, 1464.168],
    ["M9", 104.102, 1453.502], ["M9", 104.102, 1458.835], ["M9", 104.102, 1464.168], ["M9", 110.102, 1453.502], ["M9", 110.102, 1458.835], ["M9", 110.102, 1464.168], ["M9", 116.102, 1453.502], ["M9", 116.102, 1458.835], ["M9", 116.102, 1464.168],
    ["M9", 54.102, 1503.502], ["M9", 54.102, 1508.835], ["M9", 54.102, 1514.168], ["M9", 60.102, 1503.502], ["M9", 60.102, 1508.835], ["M9", 60.102, 1514.168], ["M9", 66.102, 1503.502], ["M9", 66.102, 1508.835], ["M9", 66.102, 1514.168],
]
# bump sources end

# the tile's views that the top is built on, committed with their generator
[[rebuilt]]
committed = "views/sds_tile/*.lef"
built = "build/views/sds_tile/*.lef"

[[rebuilt]]
committed = "views/sds_tile/*.lib"
built = "build/views/sds_tile/*.lib"
