# CEILING LAYER
# With M7 as the top signal layer, the global router takes M7 over a slice as
# out of reach, since M6 below it is obstructed, and leaves one track of
# access into the gcells there. The north slices' clock pins fall in such
# gcells, and the H-tree's double-spacing rule needs two M7 tracks, so the
# router dropped the rule on the four column nets (GRT-0273, runs 026 to 032).
# The layer above is therefore given to the global router at no capacity, so
# that M7 over the slices counts as free; grt_post.tcl takes it away again
# before detailed routing.
set tech [ord::get_db_tech]
set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set ceiling [$tech findRoutingLayer [expr {[$top_layer getRoutingLevel] + 1}]]
if {$ceiling eq "NULL"} { error "grt_pre: no routing layer above $::env(MAX_ROUTING_LAYER)" }
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-[$ceiling getName]
set_global_routing_layer_adjustment [$ceiling getName] 1.0
utl::info FLW 972 "grt_pre: [$ceiling getName] given to global routing at no capacity above $::env(MAX_ROUTING_LAYER)"
