# Before detailed routing (PRE_DETAIL_ROUTE_TCL)
# Filler cells go in ahead of the router, so that it routes around their
# rails once. Only plain fillers are used, no decap cells, and the flow's
# later filler step finds no gap left.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
