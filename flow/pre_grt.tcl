# ============================================================================
# pre_grt.tcl         Routing capacity reserve by layer
# ============================================================================

# M2 and M3 serve the cells' pin access and keep the platform's reserve of
# 25%. M4 to M7 carry no cell pins. With 25% there, global routing
# overflowed mostly beside the supply via stacks under the M5 straps, on
# edges that all had free tracks, so these layers keep 15% in reserve.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
