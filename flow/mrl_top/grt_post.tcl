# CEILING LAYER
# The layer that grt_pre.tcl lent to the global router must carry no guide.
set tech [ord::get_db_tech]
set ceiling [$tech findRoutingLayer [expr {[[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] + 1}]]
set guides 0
set guided {}
foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
        incr guides
        if {[$guide getLayer] eq $ceiling && [lsearch -exact $guided [$net getName]] < 0} {
            lappend guided [$net getName]
        }
    }
}
if {$guides == 0} { error "grt_post: no global route guides in the design" }
if {[llength $guided] > 0} {
    error "grt_post: [llength $guided] nets routed on [$ceiling getName] ([lrange $guided 0 4])"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
utl::info FLW 973 "grt_post: none of $guides guides on [$ceiling getName], signal layers back to $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
