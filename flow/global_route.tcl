# ----------------------------------------------------------------------------
# global_route.tcl  Routing layers and capacity for global routing
# ----------------------------------------------------------------------------

# Signal wires start on M2. Wires that the router drew on M1 over the
# cells' pins broke the deck's V0 width rule (V0.M1.AUX.3), which blocks
# routed from M2 do not; M1 stays the cells' pin layer.
set_routing_layers -signal M2-M7 -clock M4-M7

# Global routing keeps 10% of the tracks on M2 to M7 in reserve. With the
# platform's 25%, about 100 tracks overflowed east of record macro 2 and
# in the record column, all on edges with free tracks, and the detailed
# router closed them without a marker.
set_global_routing_layer_adjustment M2-M7 0.10
