# ============================================================================
# layers.tcl : routing layers and their global-route share
# ============================================================================

# Signals on M2 to M7, clocks from M4; M8 and M9 belong to the SoC grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M2 keeps room for pin access. The upper layers carry the buses through the
# notch's inner corner, so they give up only a little of their tracks.
foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# Trunk hops on the upper layers and of one length, where the router's own
# commands allow it (PNR_HOOKS); without them the trunk keeps its double
# width and spacing only.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
  trunk_routing
}
