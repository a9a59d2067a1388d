# SLICE CLOCK PINS
# The slices are clocked by the top's own H-tree (cts_post.tcl), so their
# clock pins are taken off clk here, and the tree builder sees only the top's
# registers and clock gates.
set block [ord::get_db_block]
set clk_net [$block findNet clk]
if {$clk_net eq "NULL"} { error "cts_pre: no clk net" }
set taken 0
set pin_x {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "cts_pre: [$inst getName] has no connected clk pin" }
    if {[[$pin getNet] getName] ne "clk"} { error "cts_pre: [$inst getName]/clk is on [[$pin getNet] getName], not clk" }
    lassign [$pin getAvgXY] found x y
    lappend pin_x $x
    $pin disconnect
    incr taken
}
if {$taken != 8} { error "cts_pre: $taken slice clock pins taken off clk, expected 8" }
utl::info FLW 960 "cts_pre: $taken slice clock pins taken off clk for the H-tree"

# REGISTER GROUPS
# The top's registers lie in the west strip, with the dispatch unit, the
# register port and the held stages of the delay line, in the east strip with
# the merge, and along the row channel, where the delay line's last stages
# cross to the merge. Each group gets a tree of the slice tree's form, cells
# and depth (register_tree.tcl): a root buffer, the centre buffer, taps,
# gates or free buffers, and leaves. Its root is later fed from the nearest
# node of the trunk or the H-tree behind a short delay chain (cts_post.tcl).
# Tapped at matched wire length instead, the west group came 87 ps after the
# slices' mean with no delay buffer at all (run 019), and a group with more
# cell delay and less wire than a slice sink would drift against the slices
# from SS to FF.
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts register_tree.tcl]

# A clock gate goes with the registers that it drives, wherever the placer
# put the gate itself.
proc group_x {iterm} {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {![string match ICG* [[$inst getMaster] getName]]} { return $x }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { return $x }
    set sum 0
    set count 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] found load_x load_y
        incr sum $load_x
        incr count
    }
    return [expr {$count > 0 ? $sum / $count : $x}]
}

# Each sink goes to the nearest of the core's west edge, the slice columns'
# clock pins and the core's east edge, so registers along the row channel
# are grouped by the column whose H-tree node feeds them.
set columns [lsort -integer -unique $pin_x]
set anchors [list west [[$block getCoreArea] xMin]]
for {set index 0} {$index < [llength $columns]} {incr index} {
    lappend anchors channel_$index [lindex $columns $index]
}
lappend anchors east [[$block getCoreArea] xMax]
set sides [dict create]
foreach {side anchor} $anchors { dict set sides $side {} }
foreach iterm [$clk_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set x [group_x $iterm]
    set nearest {}
    foreach {side anchor} $anchors {
        if {$nearest eq {} || abs($anchor - $x) < $distance} {
            set nearest $side
            set distance [expr {abs($anchor - $x)}]
        }
    }
    dict lappend sides $nearest $iterm
}
foreach side [dict keys $sides] {
    if {[llength [dict get $sides $side]] == 0} { dict unset sides $side }
}
if {[dict size $sides] == 0} { error "cts_pre: no register on clk" }
set root_master [mrl_tree_master [mrl_tree_setting ROOT_BUFFER]]
dict for {side loads} $sides {
    foreach iterm $loads { $iterm disconnect }
    set centre [mrl_register_tree clk_$side $loads]
    set root [mrl_tree_buffer $root_master clk_${side}_root [list [[$centre getBBox] xMin] [[$centre getBBox] yMax]] [list [$centre findITerm A]]]
    [$root findITerm A] connect $clk_net
    utl::info FLW 966 "cts_pre: [llength $loads] $side clock sinks below clk_${side}_root"
}
detailed_placement

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um; the upper levels of the
# tree route on M6 and M7.
set_wire_rc -clock -layer M6
