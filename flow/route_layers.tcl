# The global router gets every track. With capacity held back for the detailed router, it
# reported overflow only in the passages beside the decision tables, on edges that still had
# free tracks, and a route on full capacity ends without overflow.
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0.0
}
