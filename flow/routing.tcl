# ============================================================================
# routing.tcl
# Routing layers and global-route capacity
# ============================================================================

# Metal2 carries the SRAM pins and the cells' pin access, so it keeps most
# of its tracks free for the detailed router. Clock wires stay off Metal2,
# as the tree builder assumed.
proc set_routing_capacity {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}
