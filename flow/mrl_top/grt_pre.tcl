# CEILING LAYER
# With M7 as the top signal layer, the global router takes M7 over a slice as
# out of reach, since M6 below it is obstructed, and leaves one track of
# access into the gcells there. The north slices' clock pins fall in such
# gcells, and the H-tree's double-spacing rule needs two M7 tracks, so the
# router dropped the rule on the four column nets (GRT-0273, runs 026 to 032).
# The layer above is therefore given to the global router at no capacity, so
# that M7 over the slices counts as reachable; grt_post.tcl takes it away
# again before detailed routing.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set ceiling [$tech findRoutingLayer [expr {[$top_layer getRoutingLevel] + 1}]]
if {$ceiling eq "NULL"} { error "grt_pre: no routing layer above $::env(MAX_ROUTING_LAYER)" }
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-[$ceiling getName]
set_global_routing_layer_adjustment [$ceiling getName] 1.0

# TOP LAYER OVER THE SLICES
# The top layer stays closed over each slice and the gcells that it touches,
# except for a window two gcells wide at the slice's clock pin. Left open
# over the slices, it drew signal nets onto their edges, and on release 1.0's
# clocked top detailed routing ended with one short between the slice's M6
# obstruction and a via down to its scan_en pin.
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "grt_pre: no gcell grid in the design" }
set grid_x [$grid getGridX]
set gcell [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / double($dbu)}]
set windows 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - $gcell}]
    set y0 [expr {[$box yMin] / double($dbu) - $gcell}]
    set x1 [expr {[$box xMax] / double($dbu) + $gcell}]
    set y1 [expr {[$box yMax] / double($dbu) + $gcell}]
    set regions [list [list $x0 $y0 $x1 $y1]]
    set pin [$inst findITerm clk]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        lassign [$pin getAvgXY] found pin_x pin_y
        set pin_x [expr {$pin_x / double($dbu)}]
        set pin_y [expr {$pin_y / double($dbu)}]
        set left [expr {$pin_x - 2 * $gcell}]
        set right [expr {$pin_x + 2 * $gcell}]
        set regions [list [list $x0 $y0 $left $y1] [list $right $y0 $x1 $y1]]
        if {$pin_y - $y0 < $y1 - $pin_y} {
            lappend regions [list $left [expr {$pin_y + 2 * $gcell}] $right $y1]
        } else {
            lappend regions [list $left $y0 $right [expr {$pin_y - 2 * $gcell}]]
        }
        incr windows
    }
    foreach region $regions {
        set_global_routing_region_adjustment $region -layer $::env(MAX_ROUTING_LAYER) -adjustment 1.0
    }
}
utl::info FLW 972 "grt_pre: [$ceiling getName] given to global routing at no capacity, $::env(MAX_ROUTING_LAYER) closed over the slices but for $windows clock pin windows"
