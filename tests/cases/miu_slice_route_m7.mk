# ----------------------------------------------------------------------
# miu_slice_route_m7.mk    Wrong slice setting: signals up to M7
# ----------------------------------------------------------------------

export MAX_ROUTING_LAYER = M7
