# SRAM CLOCK PINS
# Each SRAM clock pin joins the nearest leaf net of the ungated register tree.
set block [ord::get_db_block]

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

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    return {}
}

set leaves {}
foreach net [leaf_nets $block] {
    set location [driver_location $net]
    if {$location ne {}} { lappend leaves [list $net {*}$location] }
}
if {[llength $leaves] == 0} { error "cts_post: no leaf nets on the register tree" }

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} continue
    lassign [$pin getAvgXY] found x y
    set best {}
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    $pin connect [lindex $best 0]
    utl::info FLW 920 "cts_post: [$inst getName] clocked from [[lindex $best 0] getName]"
}

# PORT BUDGETS AND REPAIR
# The port budgets count from the registers' mean clock arrival, which only
# exists now that the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(MRL_SDC)
set_propagated_clock [all_clocks]
global_connect
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
