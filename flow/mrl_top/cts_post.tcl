# TOP CLOCK DISTRIBUTION
# clk enters at the southwest corner. A trunk of buffers runs north along the
# west strip to the row channel and east along it to the H-tree's root at the
# centre of the channel. The root drives two branches, one to each half of
# the array; each branch drives two column nodes, and each column buffer the
# clock pins of the two slices that face each other across the channel.
# The tree builder has already built a tree for the top's west registers and
# one for its east registers, each below a root buffer of cts_pre.tcl. Each
# root is fed from the H-tree's outer column node on its side, the node that
# also feeds that column's buffer, behind a chain of delay buffers whose
# length brings the side's registers to the mean arrival of the slices' own
# registers (the slice pins' arrival plus the slice's insertion delay).
# The flow sources this file inside a procedure, so the names that the
# procedures below share are global.
global channel_y port_x port_y root_x chain_master slice_pins slice_insertion corner step tree_master tree_nets side_root side_feed side_feed_x side_feed_y side_registers port_registers sides
set block [ord::get_db_block]
set db [ord::get_db]
set ::mrl_dbu [$block getDbUnitsPerMicron]

proc mrl_um {value} { return [expr {$value / double($::mrl_dbu)}] }
proc mrl_dbu {value} { return [expr {round($value * $::mrl_dbu)}] }

foreach name {MRL_SDC TOP_TREE_BUFFER TOP_CHAIN_BUFFER TOP_TREE_STEP TOP_CHAIN_START TOP_BALANCE_CORNER TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS} {
    if {![info exists ::env($name)] || $::env($name) eq {}} { error "cts_post: $name is not set" }
}
set tree_master [$db findMaster $::env(TOP_TREE_BUFFER)]
set chain_master [$db findMaster $::env(TOP_CHAIN_BUFFER)]
if {$tree_master eq "NULL"} { error "cts_post: no cell $::env(TOP_TREE_BUFFER)" }
if {$chain_master eq "NULL"} { error "cts_post: no cell $::env(TOP_CHAIN_BUFFER)" }

# SLICE INSERTION DELAY
# The slice's views give the mean clock arrival of its registers from its
# clock pin at the balance corner (views.tcl).
if {[info exists ::env(TOP_SLICE_INSERTION_PS)] && $::env(TOP_SLICE_INSERTION_PS) ne {}} {
    set slice_insertion $::env(TOP_SLICE_INSERTION_PS)
    utl::warn FLW 961 "cts_post: slice insertion delay $slice_insertion ps given by TOP_SLICE_INSERTION_PS, not read from the slice's views"
} else {
    set insertion_file $::env(SLICE_ABSTRACT)/mrl_slice_clock_$::env(TOP_BALANCE_CORNER).txt
    if {![file exists $insertion_file]} { error "cts_post: no $insertion_file; the slice's views give its insertion delay" }
    set handle [open $insertion_file]
    set text [read $handle]
    close $handle
    if {![regexp {mean_register_arrival_ps\s+([0-9.]+)} $text -> slice_insertion]} {
        error "cts_post: no mean_register_arrival_ps in $insertion_file"
    }
}

# GEOMETRY
set clk_port [$block findBTerm clk]
if {$clk_port eq "NULL"} { error "cts_post: no clk port" }
set port_net [$clk_port getNet]
set port_box [$clk_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

set columns [dict create]
set slice_pins {}
set pin_y_sum 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} { error "cts_post: [$inst getName]/clk is still connected" }
    lassign [$pin getAvgXY] found x y
    if {!$found} { error "cts_post: [$inst getName]/clk has no shape" }
    dict lappend columns $x $pin
    lappend slice_pins $pin
    incr pin_y_sum $y
}
if {[llength $slice_pins] != 8 || [dict size $columns] != 4} {
    error "cts_post: expected 8 slice clock pins in 4 columns, found [llength $slice_pins] in [dict size $columns]"
}
set column_x [lsort -integer [dict keys $columns]]
set channel_y [expr {round($pin_y_sum / 8.0)}]
set root_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]
set branch_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]

proc mrl_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "cts_post: cannot create $name" }
    $inst setLocation [expr {int(round($x - [$master getWidth] / 2))}] [expr {int(round($y - [$master getHeight] / 2))}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc mrl_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "cts_post: cannot create net $name" }
    $net setSigType CLOCK
    return $net
}

# SIDE TREES
# The tree builder's own levels between the port and the two side roots
# (buffers, and delay buffers for its balance) are removed; the side roots
# are fed from the H-tree instead.
set side_root [dict create]
set sides {}
foreach side {west channel_0 channel_1 channel_2 channel_3 east} {
    set inst [$block findInst clk_${side}_root]
    if {$inst eq "NULL"} continue
    dict set side_root $side $inst
    lappend sides $side
}
if {[llength $sides] == 0} { error "cts_post: no group root from cts_pre.tcl" }
set upper {}
set pending [list $port_net]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[lsearch -exact [dict values $side_root] $inst] >= 0} { $iterm disconnect; continue }
        set master_name [[$inst getMaster] getName]
        if {![string match BUF* $master_name]} { error "cts_post: [$inst getName] ($master_name) between the clk port and the side roots" }
        lappend upper $inst
        lappend pending [[$inst findITerm Y] getNet]
    }
}
foreach inst $upper {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
}
foreach side $sides {
    if {[[[dict get $side_root $side] findITerm A] getNet] ne "NULL"} { error "cts_post: clk_${side}_root still driven" }
}
utl::info FLW 965 "cts_post: [llength $upper] buffers of the tree builder removed between the clk port and the side roots"

# A point at a given distance along the path north from the port to the
# channel and then east along it.
proc mrl_trunk_point {distance} {
    set rise [expr {abs($::channel_y - $::port_y)}]
    if {$distance <= $rise} {
        return [list $::port_x [expr {$::port_y + ($::channel_y >= $::port_y ? $distance : -$distance)}]]
    }
    return [list [expr {$::port_x + ($::root_x >= $::port_x ? 1 : -1) * ($distance - $rise)}] $::channel_y]
}

# TRUNK
set step [mrl_dbu $::env(TOP_TREE_STEP)]
set length [expr {abs($channel_y - $port_y) + abs($root_x - $port_x)}]
set trunk_count [expr {max(1, int(ceil(double($length) / $step)))}]
set tree_nets {}
set driver_net $port_net
lappend tree_nets $port_net
for {set index 0} {$index < $trunk_count} {incr index} {
    set distance [expr {$index == 0 ? [mrl_dbu 2.0] : round($index * double($length) / $trunk_count)}]
    lassign [mrl_trunk_point $distance] x y
    set buffer [mrl_buffer clk_trunk_buffer_$index $tree_master $x $y]
    [$buffer findITerm A] connect $driver_net
    set driver_net [mrl_clock_net clk_trunk_$index]
    [$buffer findITerm Y] connect $driver_net
    lappend tree_nets $driver_net
}

# H-TREE
# Each edge of the tree is a straight run along the channel with repeaters
# at most TOP_TREE_STEP apart, so that both halves see the same stages.
proc mrl_run {net name x0 x1} {
    set length [expr {abs($x1 - $x0)}]
    set count [expr {int(ceil(double($length) / $::step)) - 1}]
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$x0 + ($x1 - $x0) * double($index) / ($count + 1)}]
        set buffer [mrl_buffer ${name}_repeater_$index $::tree_master $x $::channel_y]
        [$buffer findITerm A] connect $net
        # A net may not share its name with a cell in the netlist.
        set net [mrl_clock_net ${name}_repeater_net_$index]
        [$buffer findITerm Y] connect $net
        lappend ::tree_nets $net
    }
    return $net
}

set root [mrl_buffer clk_htree_root $tree_master $root_x $channel_y]
[$root findITerm A] connect $driver_net
set root_net [mrl_clock_net clk_htree_0]
[$root findITerm Y] connect $root_net
lappend tree_nets $root_net
set column_feed [dict create]
foreach side {0 1} {
    set x [lindex $branch_x $side]
    set run_net [mrl_run $root_net clk_htree_1_$side $root_x $x]
    set branch [mrl_buffer clk_htree_branch_$side $tree_master $x $channel_y]
    [$branch findITerm A] connect $run_net
    set branch_net [mrl_clock_net clk_htree_1_$side]
    [$branch findITerm Y] connect $branch_net
    lappend tree_nets $branch_net
    foreach column [lrange $column_x [expr {2 * $side}] [expr {2 * $side + 1}]] {
        set index [lsearch -exact $column_x $column]
        set run_net [mrl_run $branch_net clk_htree_2_$index $x $column]
        dict set column_feed $index $run_net
        set leaf [mrl_buffer clk_htree_column_$index $tree_master $column $channel_y]
        [$leaf findITerm A] connect $run_net
        set leaf_net [mrl_clock_net clk_htree_2_$index]
        [$leaf findITerm Y] connect $leaf_net
        lappend tree_nets $leaf_net
        foreach pin [dict get $columns $column] { $pin connect $leaf_net }
    }
}

# DELAY CHAINS
# Each group's root is fed from the node of the trunk or the H-tree nearest
# to it: the trunk's output in the west strip for the west registers, the
# node that feeds column 3's buffer for the east, and a node along the row
# channel for the channel's registers. Fed from column 0's node instead, the
# west registers came 87 ps after the slices' with no delay buffer at all.
# A chain of delay buffers runs from the node along the channel and then
# north or south to the root.
set candidates {}
for {set index 0} {$index < $trunk_count} {incr index} {
    set buffer [$block findInst clk_trunk_buffer_$index]
    lassign [$buffer getLocation] x y
    lappend candidates [list [[$buffer findITerm Y] getNet] $x $y]
}
foreach index {0 3} {
    lappend candidates [list [dict get $column_feed $index] [lindex $column_x $index] $channel_y]
}
foreach net $tree_nets {
    if {![string match clk_htree_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {[string match clk_htree_column_* [[$iterm getInst] getName]]} continue
        lappend candidates [list $net $x $channel_y]
    }
}
set side_feed [dict create]
set side_feed_x [dict create]
set side_feed_y [dict create]
foreach side $sides {
    lassign [[dict get $side_root $side] getLocation] target_x target_y
    set best {}
    foreach candidate $candidates {
        lassign $candidate net x y
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$best eq {} || $distance < [lindex $best 3]} { set best [list $net $x $y $distance] }
    }
    lassign $best net x y distance
    dict set side_feed $side $net
    dict set side_feed_x $side $x
    dict set side_feed_y $side $y
    utl::info FLW 967 [format "cts_post: %s registers fed from %s at (%.1f, %.1f), %.1f um from their root" \
        $side [$net getName] [mrl_um $x] [mrl_um $y] [mrl_um $distance]]
}

proc mrl_chain_point {side fraction} {
    lassign [[dict get $::side_root $side] getLocation] target_x target_y
    set start_x [dict get $::side_feed_x $side]
    set start_y [dict get $::side_feed_y $side]
    set run [expr {abs($target_x - $start_x)}]
    set rise [expr {abs($target_y - $start_y)}]
    set distance [expr {$fraction * ($run + $rise)}]
    if {$distance <= $run} {
        return [list [expr {$start_x + ($target_x >= $start_x ? 1 : -1) * $distance}] $start_y]
    }
    return [list $target_x [expr {$start_y + ($target_y >= $start_y ? 1 : -1) * ($distance - $run)}]]
}

proc mrl_build_chain {side count} {
    set block [ord::get_db_block]
    set root_pin [[dict get $::side_root $side] findITerm A]
    $root_pin disconnect
    foreach inst [$block getInsts] {
        if {[string match clk_chain_${side}_buffer_* [$inst getName]]} { odb::dbInst_destroy $inst }
    }
    foreach net [$block getNets] {
        if {[string match clk_chain_${side}_* [$net getName]]} { odb::dbNet_destroy $net }
    }
    set driver_net [dict get $::side_feed $side]
    for {set index 0} {$index < $count} {incr index} {
        lassign [mrl_chain_point $side [expr {($index + 0.5) / $count}]] x y
        set buffer [mrl_buffer clk_chain_${side}_buffer_$index $::chain_master $x $y]
        [$buffer findITerm A] connect $driver_net
        set driver_net [mrl_clock_net clk_chain_${side}_$index]
        [$buffer findITerm Y] connect $driver_net
    }
    $root_pin connect $driver_net
}

# BALANCE
# Arrivals at the balance corner in ps, midway between early and late.
set ::clock_tree_built 1
read_sdc $::env(MRL_SDC)
set_propagated_clock [all_clocks]
set corner $::env(TOP_BALANCE_CORNER)

proc mrl_pin_arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "cts_post: no pin $name" }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk $::corner]} { error "cts_post: no clk arrival at $name at $::corner" }
    return [sta::time_sta_ui [dict get $found clk $::corner]]
}

# The side of each of the top's register clock pins, by the root above it.
proc mrl_register_sides {} {
    set sides [dict create]
    set pending [lmap side $::sides { list $side [[[dict get $::side_root $side] findITerm Y] getNet] }]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] side net
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output {}
            if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
                }
            }
            if {$output ne {}} {
                lappend pending [list $side $output]
            } else {
                dict set sides "[$inst getName]/[[$iterm getMTerm] getName]" $side
            }
        }
    }
    return $sides
}

# The registers on the core clock's port paths (request, result and scan
# ports), which sign-off holds within 50 ps of their mean arrival. Each side
# is balanced on these where it has any: balanced on all its registers, the
# east side's result registers behind the merge's clock gate came 79 ps
# before the mean of the port registers (run 020).
proc mrl_port_registers {} {
    set block [ord::get_db_block]
    set skip {clk reg_clk rst_n reg_rst_n scan_en test_mode scan_in[8] scan_out[8]}
    set names [dict create]
    # Forward from each input port and backward from each output port through
    # the cells that are not registers, at most eight levels.
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name in $skip || [string match reg_* $name] || [$bterm getNet] eq "NULL"} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set frontier [list [$bterm getNet]]
        for {set level 0} {$level < 8 && [llength $frontier] > 0} {incr level} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    if {[regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} {
                        dict set names [$inst getName] 1
                        continue
                    }
                    # Scan ports 0 to 7 reach the slices through a port buffer alone.
                    # A walk through a slice would mark every register feeding its row.
                    if {[[$inst getMaster] isBlock]} continue
                    foreach other [$inst getITerms] {
                        if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    return $names
}

# Arrivals are read with global-route parasitics, and with M6 and M7 taken
# at the resistance and capacitance that the extraction gave the H-tree's
# double-spaced wires in run 022 (clk_htree_1_1: 2,441 ohm and 17.9 fF on
# two 85 um runs). With the platform's values (11.9 ohm/um, 0.176 fF/um)
# the slice pins read 363 ps at SS where the extracted layout gave 290, and
# the groups came out 58 ps early (the merge) to 28 ps late (the dispatch)
# against the slices' registers (runs 022 and 024). After the first full
# global route, each round routes only the chains that it rebuilt.
proc mrl_measure {route} {
    if {$route eq "full"} {
        global_route -allow_congestion
    } else {
        global_route -end_incremental -allow_congestion
    }
    foreach layer {M6 M7} { set_layer_rc -layer $layer -resistance 0.0144 -capacitance 0.105 }
    estimate_parasitics -global_routing
    # Arrivals are read from the timing graph, which this brings up to date.
    sta::worst_slack_cmd max
    set sum 0.0
    set pins {}
    foreach pin $::slice_pins {
        set arrival [mrl_pin_arrival [[$pin getInst] getName]/clk]
        set sum [expr {$sum + $arrival}]
        lappend pins $arrival
    }
    set result [dict create slice [expr {$sum / [llength $pins] + $::slice_insertion}] \
        pin_min [tcl::mathfunc::min {*}$pins] pin_max [tcl::mathfunc::max {*}$pins]]
    set sums [dict create]
    set counts [dict create]
    foreach side $::sides {
        foreach kind {all port} {
            dict set sums $side,$kind 0.0
            dict set counts $side,$kind 0
        }
    }
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        if {$clock ne "clk"} continue
        dict for {pin corners} $pins {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} { error "cts_post: no database pin for [sta::get_full_name $pin]" }
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {![dict exists $::side_registers $name]} { error "cts_post: register clock pin $name is under no group root" }
            set side [dict get $::side_registers $name]
            set arrival [sta::time_sta_ui [dict get $corners $::corner]]
            set kinds [list $side,all]
            if {[dict exists $::port_registers [[$iterm getInst] getName]]} { lappend kinds $side,port }
            foreach kind $kinds {
                dict set sums $kind [expr {[dict get $sums $kind] + $arrival}]
                dict incr counts $kind
            }
        }
    }
    foreach side $::sides {
        set kind [expr {[dict get $counts $side,port] > 0 ? "port" : "all"}]
        if {[dict get $counts $side,$kind] == 0} { error "cts_post: no $side register arrival" }
        dict set result $side [expr {[dict get $sums $side,$kind] / [dict get $counts $side,$kind]}]
        dict set result $side,kind "$kind ([dict get $counts $side,$kind])"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M6
    return $result
}

set side_registers [mrl_register_sides]
set port_registers [mrl_port_registers]
utl::info FLW 968 "cts_post: [dict size $port_registers] registers on the core clock's port paths"
set chain [dict create]
foreach side $sides { dict set chain $side $::env(TOP_CHAIN_START) }
set settled 0
# The flow clears the routing layer settings at this stage, so the layers
# and the platform's adjustment are given here.
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) 0.25
set_routing_layers -clock $::env(TOP_CLOCK_LAYERS)
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS)
for {set round 0} {$round < 8 && !$settled} {incr round} {
    if {$round > 0} { global_route -start_incremental }
    foreach side $sides { mrl_build_chain $side [dict get $chain $side] }
    set measured [mrl_measure [expr {$round == 0 ? "full" : "incremental"}]]
    set settled 1
    foreach side $sides {
        set count [dict get $chain $side]
        set gap [expr {[dict get $measured slice] - [dict get $measured $side]}]
        utl::info FLW 962 [format "cts_post: %s, %d delay buffers, slice registers %.1f ps, %s registers, %s, %.1f ps, gap %.1f ps, slice pins %.1f to %.1f ps at %s" \
            $side $count [dict get $measured slice] $side [dict get $measured $side,kind] [dict get $measured $side] $gap [dict get $measured pin_min] [dict get $measured pin_max] $corner]
        set per_buffer 25.0
        if {$count > 0} {
            set chain_in [mrl_pin_arrival clk_chain_${side}_buffer_0/A]
            set chain_out [mrl_pin_arrival clk_chain_${side}_buffer_[expr {$count - 1}]/Y]
            set per_buffer [expr {max(5.0, ($chain_out - $chain_in) / $count)}]
        }
        set next [expr {max(0, $count + round($gap / $per_buffer))}]
        if {$next == 0 && $gap < 0} {
            utl::warn FLW 963 "cts_post: the top's $side registers arrive after the slices' with no delay buffer"
        }
        if {$next != $count} {
            set settled 0
            dict set chain $side $next
        }
    }
}
if {!$settled} { error "cts_post: the delay chains did not settle ([dict values $chain] buffers)" }

# WIDE RULE
# The trunk and the H-tree take double spacing on M6 and M7 at the minimum
# width. Double width (0.064 um) is an even multiple of the minimum, which
# the deck forbids (M6.W.3, M7.W.3), and three times the minimum stopped
# global routing on the trunk (GRT-0228, edge usage over its limit).
# Global routing needs grt_pre.tcl to keep the rule on the column nets.
create_ndr -name MRL_CLK_2S -spacing {M6 0.072 M7 0.072}
foreach net $tree_nets { assign_ndr -ndr MRL_CLK_2S -net [$net getName] }

# PLACEMENT
global_connect
detailed_placement
check_placement -verbose

# PORT BUDGETS AND REPAIR
# The port budgets count from the registers' mean clock arrival, which only
# exists now that the tree is built, so the constraints are read again.
read_sdc $::env(MRL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design_helper
# Hold repair may add buffers up to half the cell count; at the default of
# 20% it stops the flow (RSZ-0060) where the slice needed more (run 018).
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
global_connect
set measured [mrl_measure full]
foreach side $sides {
    utl::info FLW 964 [format "cts_post: after repair at %s, slice registers %.1f ps, slice pins %.1f to %.1f ps; %s registers %.1f ps behind %d delay buffers" \
        $corner [dict get $measured slice] [dict get $measured pin_min] [dict get $measured pin_max] $side [dict get $measured $side] [dict get $chain $side]]
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
