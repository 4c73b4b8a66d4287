# ----------------------------------------------------------------------
# route_layers.tcl
# Global-route capacity by layer
# ----------------------------------------------------------------------

# Over the SRAM columns M6 is the only east-west layer, and neither M6
# nor M7 carries a cell pin there. Their reserve is cut from the stock
# 25 % to 10 %, and the lower layers keep theirs for pin access.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
