include = "signoff/sds_tile.limits.toml"
design = "designs/sds_tile.json"

# Building the testbench around the routed netlist took 50 of the 60
# minutes that a tool is given, because the eight tiles' scan chains run on
# through each other, so every time-out is doubled.
patience = 2

[files]
synth = "build/sds_tile/synth/sds_tile.v"
def = "build/sds_tile/final.def"
gds = "build/sds_tile/final.gds"

[power]
mode = "func"

[[mode]]
name = "func"
sdc = ["constraints/sds_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sds_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sds_tile/capture.sdc"]

[[inserted]]
hold = { scan_en_in = 0 }
ports = ["scan_down_*", "scan_up_*"]
stage = "layout"
reason = "scan flops, their enable tree and the chains are added after synthesis, and the segment ports are open or tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan segment ends in a lockup latch that is transparent while the clock is low"

[[timing.port]]
name = ["ub_rdata*", "ub_req", "ub_addr*"]
input_ns = [-0.04, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "row_*"
output_ns = [0.0, 0.42]

[[timing.port]]
name = "cmd_*"
input_ns = [0.0, 0.525]
output_ns = [0.0, 0.525]

[[timing.port]]
name = ["rst_in", "scan_en_in"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
