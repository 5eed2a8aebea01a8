# LAYER ADJUSTMENTS
# Capacity kept back from global routing for detailed routing's own needs:
# most on met1, which the cell pins crowd, least on met4.
set_global_routing_layer_adjustment met1 $::env(ROUTE_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(ROUTE_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(ROUTE_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(ROUTE_ADJUST_MET4)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# EDGE KEEPOUT
# Nothing but each signal pin's own stub may run between the core ring and
# the die edge, where the chip's routing meets the block.
source [file join [file dirname [info script]] edge_keepout.tcl]
