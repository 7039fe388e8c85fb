# ============================================================================
# trunk_layers.tcl    Router layers of the clock trunk nets
# ============================================================================

# The flow gives the nets in trunk_nets and the layers in clock_trunk_layers.
# laypnr keeps a net's wires to the range except for the way into its pins.
set_net_routing -layers [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end] \
  [lmap net $trunk_nets {$net getName}]
