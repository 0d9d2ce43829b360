# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(scripts)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(scripts)/route_check.tcl

# routed repair and fill, no decap cells
export PRE_FILLCELL_TCL = $(scripts)/eco.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
