set design sds_tile

# constraints for placement and repair
# capture times every path that func times, and the scan_en_in stage too
set sdc_flow constraints/sds_tile/capture.sdc

# floorplan
# a ring of four rows' height around the core stays free of cells, for
# access to the edge pins
set core_sites 2000
set core_rows 294
set core_margin 1.08

# utilization after routing, and the share of the core that the clock tree,
# hold buffers and repair add after placement (2.7 and 2.4 points on the
# routed tiles of 300 and 294 rows)
set target_utilization 58.0
set tree_and_hold_reserve 2.7

# pins
set pin_layer_side M4
set pin_layer_end M5

# taps
set tap_distance 25

# power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 1.8
set pin_strap_layer M6
set pin_strap_width 0.288
set pin_strap_spacing 0.096
set pin_strap_pitch 2.7

# routing
set min_routing_layer M2
set max_routing_layer M6

# placement
set place_density 0.62

# scan
set scan_chains 32
set scan_enable_stage scan_en_q
set scan_unscanned {rst_q* scan_en_q*}
