# SLICE CLOCK PINS
# The slices are clocked by the top's own H-tree (cts_post.tcl), so their
# clock pins are taken off clk here, and the tree builder sees only the top's
# registers and clock gates. Their tree is joined to the H-tree afterwards.
set block [ord::get_db_block]
set taken 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "cts_pre: [$inst getName] has no connected clk pin" }
    if {[[$pin getNet] getName] ne "clk"} { error "cts_pre: [$inst getName]/clk is on [[$pin getNet] getName], not clk" }
    $pin disconnect
    incr taken
}
if {$taken != 8} { error "cts_pre: $taken slice clock pins taken off clk, expected 8" }
utl::info FLW 960 "cts_pre: $taken slice clock pins taken off clk for the H-tree"

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um; the upper levels of the
# tree route on M6 and M7.
set_wire_rc -clock -layer M6
