source flow/sds_tile/settings.tcl

# routing one layer above the tile's stack
set max_routing_layer M7
