# REGISTER TREE
# One form of clock tree for the slice and for each group of the top's own
# registers, so that both track each other from SS to FF. Below a centre
# buffer: taps, then a clock gate or a free buffer standing in for one, a
# branch buffer, and a leaf buffer beside each cluster of registers or beside
# an SRAM's clock pin. Cells and sizes come from the TREE_* settings of the
# flow's config (register_tree.mk). Hook scripts are sourced inside a
# procedure, so these procedures use globals only through ::.

proc mrl_tree_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "register_tree: no cell $name" }
    return $master
}

proc mrl_tree_setting {name} {
    if {![info exists ::env(TREE_$name)] || $::env(TREE_$name) eq {}} { error "register_tree: TREE_$name is not set" }
    return $::env(TREE_$name)
}

# CLUSTERING
# Points are {id x y}. Plain k-means, seeded evenly along the longer axis so
# that a run repeats exactly.
proc mrl_tree_cluster {points count} {
    set count [expr {max(1, min($count, [llength $points]))}]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        set point [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
        lappend centres [lrange $point 1 2]
    }
    for {set round 0} {$round < 30} {incr round} {
        set groups [lrepeat $count {}]
        foreach point $points {
            lassign $point id x y
            set best 0
            set best_distance Inf
            set index 0
            foreach centre $centres {
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lset groups $best [concat [lindex $groups $best] [list $point]]
        }
        set moved 0
        set new_centres {}
        foreach group $groups centre $centres {
            if {[llength $group] == 0} {
                lappend new_centres $centre
                continue
            }
            set new_centre [mrl_tree_mean [lmap point $group { lrange $point 1 2 }]]
            if {abs([lindex $new_centre 0] - [lindex $centre 0]) + abs([lindex $new_centre 1] - [lindex $centre 1]) > 1} { set moved 1 }
            lappend new_centres $new_centre
        }
        set centres $new_centres
        if {!$moved} break
    }
    set result {}
    foreach group $groups centre $centres {
        if {[llength $group]} { lappend result [list $centre [lmap point $group { lindex $point 0 }]] }
    }
    return $result
}

# Clusters whose bounding boxes span at most the given half perimeter: the
# count grows from the given one until every cluster fits.
proc mrl_tree_spread_cluster {points count span} {
    while 1 {
        set groups [mrl_tree_cluster $points $count]
        set widest 0
        foreach group $groups {
            set members [lmap point $points { expr {[lsearch -exact [lindex $group 1] [lindex $point 0]] >= 0 ? $point : [continue]} }]
            set xs [lmap point $members { lindex $point 1 }]
            set ys [lmap point $members { lindex $point 2 }]
            set widest [expr {max($widest, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        }
        if {$widest <= $span || $count >= [llength $points]} { return $groups }
        incr count
    }
}

proc mrl_tree_mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc mrl_tree_pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# A buffer at a point, its output on a new clock net that drives the given
# input pins.
proc mrl_tree_buffer {master name centre loads} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    lassign $centre x y
    $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $buffer
}

# A leaf buffer is sized to its registers: the large one above twice
# TREE_LEAF_SINKS.
proc mrl_tree_leaf_master {sinks} {
    if {$sinks <= 2 * [mrl_tree_setting LEAF_SINKS]} { return [mrl_tree_master [mrl_tree_setting LEAF_BUFFER]] }
    return [mrl_tree_master [mrl_tree_setting LARGE_LEAF_BUFFER]]
}

# The tree below a centre buffer for the given clock pins: register and
# clock gate clock pins, and SRAM clock pins. Returns the centre buffer,
# whose input is left for the caller to drive.
proc mrl_register_tree {prefix pins} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaf_sinks [mrl_tree_setting LEAF_SINKS]

    # SINKS
    set gates {}
    set free_flops {}
    set sram_pins {}
    foreach iterm $pins {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            lappend sram_pins $iterm
        } elseif {[string match ICG* $master_name]} {
            lappend gates $inst
        } elseif {[string match SDF* $master_name] || [string match DFF* $master_name]} {
            lappend free_flops $iterm
        } else {
            error "register_tree: unexpected clock sink [$inst getName] ($master_name)"
        }
    }

    # GATED LEAVES
    # Each gate's registers are split into clusters of about TREE_LEAF_SINKS,
    # at most TREE_GATE_LEAVES of them, each with a leaf buffer at its centre.
    # The gate moves to the centre of its leaves and drives them through one
    # branch buffer beside it. Loaded with the leaves and their wires, a gate
    # took 74 to 82 ps at SS against 35 to 40 ps with one buffer input
    # (trial run 026), and the load varies from gate to gate.
    set nodes {}
    set leaf_index 0
    set branch_index 0
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set points {}
        foreach iterm [$gated_net getITerms] {
            if {[$iterm isInputSignal]} { lappend points [list $iterm {*}[mrl_tree_pin_xy $iterm]] }
        }
        if {[llength $points] == 0} { error "register_tree: [$gate getName] drives no register" }
        set count [expr {min(int(ceil([llength $points] / double($leaf_sinks))), [mrl_tree_setting GATE_LEAVES])}]
        set leaf_pins {}
        set leaf_points {}
        foreach group [mrl_tree_cluster $points $count] {
            lassign $group centre loads
            set leaf [mrl_tree_buffer [mrl_tree_leaf_master [llength $loads]] ${prefix}_leaf_$leaf_index $centre $loads]
            incr leaf_index
            lappend leaf_pins [$leaf findITerm A]
            lappend leaf_points $centre
        }
        set centre [mrl_tree_mean $leaf_points]
        set branch [mrl_tree_buffer [mrl_tree_master [mrl_tree_setting BRANCH_BUFFER]] ${prefix}_branch_$branch_index $centre $leaf_pins]
        incr branch_index
        [$branch findITerm A] connect $gated_net

        set master [mrl_tree_master [mrl_tree_setting GATE]]
        $gate swapMaster $master
        $gate setLocation [expr {round([lindex $centre 0] - 2 * [$master getWidth])}] [expr {round([lindex $centre 1] - [$master getHeight] / 2.0)}]
        lappend nodes [list [$gate findITerm CLK] {*}$centre]
    }

    # FREE LEAVES
    # Free registers get leaves of their own, each SRAM a leaf buffer beside
    # its clock pin on the side of its pin channel, and the free leaves are
    # grouped about TREE_FREE_LEAVES to a branch buffer, in groups that span at
    # most TREE_FREE_SPAN (half perimeter). A free buffer in the gates' place
    # drives the branch buffer, so that every sink has the same depth.
    set free_leaves {}
    if {[llength $free_flops]} {
        set points [lmap iterm $free_flops { list $iterm {*}[mrl_tree_pin_xy $iterm] }]
        foreach group [mrl_tree_cluster $points [expr {int(ceil([llength $points] / double($leaf_sinks)))}]] {
            lassign $group centre loads
            set leaf [mrl_tree_buffer [mrl_tree_leaf_master [llength $loads]] ${prefix}_leaf_$leaf_index $centre $loads]
            incr leaf_index
            lappend free_leaves [list [$leaf findITerm A] {*}$centre]
        }
    }
    foreach pin $sram_pins {
        set sram_master [mrl_tree_master [mrl_tree_setting SRAM_BUFFER]]
        set inst [$pin getInst]
        lassign [mrl_tree_pin_xy $pin] x y
        set offset [expr {1.5 * $dbu + [$sram_master getWidth] / 2.0}]
        set x [expr {[$inst getOrient] eq "MY" ? $x + $offset : $x - $offset}]
        set leaf [mrl_tree_buffer $sram_master ${prefix}_sram_[$inst getId] [list $x $y] [list $pin]]
        lappend free_leaves [list [$leaf findITerm A] $x $y]
    }
    set free_index 0
    if {[llength $free_leaves]} {
        foreach group [mrl_tree_spread_cluster $free_leaves [expr {int(ceil([llength $free_leaves] / double([mrl_tree_setting FREE_LEAVES])))}] \
                           [expr {[mrl_tree_setting FREE_SPAN] * $dbu}]] {
            lassign $group centre loads
            set branch [mrl_tree_buffer [mrl_tree_master [mrl_tree_setting BRANCH_BUFFER]] ${prefix}_branch_$branch_index $centre $loads]
            incr branch_index
            set buffer [mrl_tree_buffer [mrl_tree_master [mrl_tree_setting FREE_BUFFER]] ${prefix}_free_$free_index $centre [list [$branch findITerm A]]]
            incr free_index
            lappend nodes [list [$buffer findITerm A] {*}$centre]
        }
    }

    # TAPS AND CENTRE
    # The centre sits midway between the farthest taps, not at their mean, so
    # that the longest branch is as short as it can be.
    set taps {}
    set tap_index 0
    foreach group [mrl_tree_cluster $nodes [expr {int(ceil([llength $nodes] / double([mrl_tree_setting TAP_NODES])))}]] {
        lassign $group centre loads
        set buffer [mrl_tree_buffer [mrl_tree_master [mrl_tree_setting TAP_BUFFER]] ${prefix}_tap_$tap_index $centre $loads]
        incr tap_index
        lappend taps [list [$buffer findITerm A] {*}$centre]
    }
    set xs [lmap node $taps { lindex $node 1 }]
    set ys [lmap node $taps { lindex $node 2 }]
    set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
                     [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
    set centre_buffer [mrl_tree_buffer [mrl_tree_master [mrl_tree_setting ROOT_BUFFER]] ${prefix}_centre $centre [lmap node $taps { lindex $node 0 }]]
    utl::info FLW 931 [format "register_tree: %s: %d gates, %d free registers, %d SRAMs, %d leaves, %d branches, %d free buffers, %d taps, centre at (%.1f, %.1f)" \
        $prefix [llength $gates] [llength $free_flops] [llength $sram_pins] $leaf_index $branch_index $free_index $tap_index \
        [expr {[lindex $centre 0] / $dbu}] [expr {[lindex $centre 1] / $dbu}]]
    return $centre_buffer
}

# BALANCE
# The taps are clusters by place, so their loads differ, and a tap with few
# nodes beside the centre drives its registers early: in the 1.1 GHz
# grade's first slice a tap of 34 registers arrived 48 ps before the mean of
# all registers at SS in sign-off, against a port skew limit of 45.45 ps
# (run 037). With TREE_BALANCE_PS set, each tap whose registers' mean late
# arrival is earlier than that of all of the tree's registers by more than
# that many ps gets a TREE_BALANCE_BUFFER ahead of its input, one a round,
# timed again after each round, at most TREE_BALANCE_MAX a tap. The
# constraints must be read, with propagated clocks. Returns the number of
# buffers added.
proc mrl_tree_registers {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set master_name [[$inst getMaster] getName]
        if {[string match SDF* $master_name] || [string match DFF* $master_name]} {
            lappend registers [$inst getName]/[[$iterm getMTerm] getName]
            continue
        }
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend registers {*}[mrl_tree_registers [$other getNet]] }
        }
    }
    return $registers
}

proc mrl_tree_mean_arrival {pins} {
    set sum 0.0
    foreach name $pins {
        set pin [get_pins $name]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} { error "register_tree: no clock arrival at $name" }
        set sum [expr {$sum + $arrival}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc mrl_tree_balance {prefix} {
    if {![info exists ::env(TREE_BALANCE_PS)] || $::env(TREE_BALANCE_PS) eq {}} { return 0 }
    set limit $::env(TREE_BALANCE_PS)
    if {![string is double -strict $limit] || $limit <= 0} { error "register_tree: TREE_BALANCE_PS '$limit' is not a time in ps" }
    set master [mrl_tree_master [mrl_tree_setting BALANCE_BUFFER]]
    set most [mrl_tree_setting BALANCE_MAX]
    set block [ord::get_db_block]
    set centre [$block findInst ${prefix}_centre]
    if {$centre eq "NULL"} { error "register_tree: no ${prefix}_centre" }

    # Each tap's registers, by the centre's loads.
    set taps {}
    set tap_registers [dict create]
    set all {}
    foreach iterm [[[$centre findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set tap [$iterm getInst]
        set registers [mrl_tree_registers [[$tap findITerm Y] getNet]]
        if {![llength $registers]} continue
        lappend taps $tap
        dict set tap_registers [$tap getName] $registers
        lappend all {*}$registers
    }
    if {![llength $taps]} { error "register_tree: ${prefix}_centre drives no tap with registers" }

    set added 0
    for {set round 0} {$round < $most} {incr round} {
        # Every tap is timed before any buffer goes in, since a new net has
        # no parasitics until the next estimate.
        estimate_parasitics -placement
        set mean [mrl_tree_mean_arrival $all]
        set early_taps {}
        foreach tap $taps {
            set name [$tap getName]
            set tap_mean [mrl_tree_mean_arrival [dict get $tap_registers $name]]
            utl::info FLW 932 [format "register_tree: balance round %d: %s, %d registers, mean arrival %.1f ps against %.1f ps" \
                $round $name [llength [dict get $tap_registers $name]] $tap_mean $mean]
            if {$tap_mean < $mean - $limit} { lappend early_taps $tap }
        }
        set early 0
        foreach tap $early_taps {
            # A buffer beside the tap, between the tap's input net and the tap.
            set input [$tap findITerm A]
            set feed [$input getNet]
            set box [$tap getBBox]
            set buffer [mrl_tree_buffer $master ${prefix}_balance_$added \
                [list [expr {[$box xMin] - [$master getWidth] / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]] [list $input]]
            [$buffer findITerm A] connect $feed
            incr added
            incr early
        }
        if {$early == 0} break
    }
    estimate_parasitics -placement
    utl::info FLW 933 [format "register_tree: %s: %d balance buffers ahead of the taps" $prefix $added]
    return $added
}
