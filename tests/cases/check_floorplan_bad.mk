# ----------------------------------------------------------------------
# check_floorplan_bad.mk
# Flow settings that route above M7
# ----------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
