# SRAM CLOCK PINS
# Each SRAM gets a leaf buffer of its own beside its clock pin, driven from
# the net that feeds the nearest leaf of the ungated register tree, so that
# it arrives with the registers. Hung straight on a leaf, four SRAMs and
# their wires slowed one leaf to 575 ps against 150 to 440 ps at the
# registers. A BUFx8 like the leaves' took 90 ps to drive the SRAM's 25 fF
# pin (run 018), so the SRAM's buffer is SLICE_SRAM_CLOCK_BUFFER; a BUFx12f
# brought the SRAMs' mean arrival at SS from 395 to 390 ps, against 358 ps
# at the registers.
set block [ord::get_db_block]
if {![info exists ::env(SLICE_SRAM_CLOCK_BUFFER)]} { error "cts_post: SLICE_SRAM_CLOCK_BUFFER is not set" }
set sram_master [[ord::get_db] findMaster $::env(SLICE_SRAM_CLOCK_BUFFER)]
if {$sram_master eq "NULL"} { error "cts_post: no cell $::env(SLICE_SRAM_CLOCK_BUFFER)" }

proc leaf_nets {block} {
    set root [[$block findBTerm clk] getNet]
    set pending [list $root]
    set seen [dict create]
    set leaves {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        set drives_flop 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[string match {SDF*} $name] || [string match {DFF*} $name]} {
                set drives_flop 1
            } elseif {[string match {BUF*} $name] || [string match {INV*} $name]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
        if {$drives_flop} { lappend leaves $net }
    }
    return $leaves
}

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return {}
}

set leaves {}
foreach net [leaf_nets $block] {
    set driver [leaf_driver $net]
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} continue
    set parent [[$driver findITerm A] getNet]
    lappend leaves [list $parent [$driver getMaster] {*}[$driver getLocation]]
}
if {[llength $leaves] == 0} { error "cts_post: no buffered leaf nets on the register tree" }

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} continue
    lassign [$pin getAvgXY] found x y
    set best {}
    foreach leaf $leaves {
        lassign $leaf parent master leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 2]} { set best [list $parent $master $distance] }
    }
    lassign $best parent
    set master $sram_master
    set index [$inst getId]
    set clock_net [odb::dbNet_create $block "sram_clk_$index"]
    $clock_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master "sram_clk_buffer_$index"]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    $buffer setLocation [expr {[$inst getOrient] eq "MY" ? $x + 1500 : $x - 1500 - [$master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 920 "cts_post: [$inst getName] clocked by [$buffer getName] from [$parent getName]"
}
detailed_placement

# PORT BUDGETS AND REPAIR
# The port budgets count from the registers' mean clock arrival, which only
# exists now that the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(MRL_SDC)
set_propagated_clock [all_clocks]
global_connect
estimate_parasitics -placement
repair_design_helper
# About 3,000 hold buffers at a 25 ps margin, most at the SRAMs' 50 ps hold
# on their data and address pins, reach the default cap of 20% of the cells
# (RSZ-0060, run 018).
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
