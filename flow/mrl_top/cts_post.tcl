# TOP CLOCK DISTRIBUTION
# clk enters at the southwest corner. A trunk of buffers runs north along the
# west strip to the row channel and east along it to the H-tree's root at the
# centre of the channel. The root drives two branches, one to each half of
# the array; each branch drives two column buffers, and each column buffer
# the clock pins of the two slices that face each other across the channel.
# The tree builder has already built the tree of the top's own registers and
# clock gates from the clk port (cts_pre.tcl took the slices off clk); that
# tree is moved onto a tap of the H-tree's root, behind a chain of delay
# buffers whose length brings the top's registers to the mean arrival of the
# slices' own registers (the slice's pin arrival plus its insertion delay).
# The flow sources this file inside a procedure, so the names that the
# procedures below share are global.
global channel_y port_x port_y root_x register_root_x register_root_y root_net register_net chain_master slice_pins slice_insertion corner step tree_master tree_nets register_roots
set block [ord::get_db_block]
set db [ord::get_db]
set ::mrl_dbu [$block getDbUnitsPerMicron]

proc mrl_um {value} { return [expr {$value / double($::mrl_dbu)}] }
proc mrl_dbu {value} { return [expr {round($value * $::mrl_dbu)}] }

foreach name {MRL_SDC TOP_TREE_BUFFER TOP_CHAIN_BUFFER TOP_TREE_STEP TOP_CHAIN_START TOP_BALANCE_CORNER} {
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

# A point at a given distance along the path north from the port to the
# channel and then east along it.
proc mrl_trunk_point {distance} {
    set rise [expr {abs($::channel_y - $::port_y)}]
    if {$distance <= $rise} {
        return [list $::port_x [expr {$::port_y + ($::channel_y >= $::port_y ? $distance : -$distance)}]]
    }
    return [list [expr {$::port_x + ($::root_x >= $::port_x ? 1 : -1) * ($distance - $rise)}] $::channel_y]
}

# REGISTER TREE
# The tree builder's root buffer stands near the middle of the registers'
# spread, and the clock-net repair strung wire buffers from the port to it.
# Those are removed; the root's net is kept for the tap.
set register_root_net $port_net
set wire_buffers {}
while 1 {
    set loads {}
    foreach iterm [$register_root_net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^wire[0-9]+$} [$inst getName]]} break
    lappend wire_buffers $inst
    set register_root_net [[$inst findITerm Y] getNet]
}
set register_roots {}
foreach iterm [$register_root_net getITerms] {
    if {[$iterm isInputSignal]} { lappend register_roots $iterm }
}
if {[llength $register_roots] == 0} { error "cts_post: the clk port drives no register tree" }
set root_sum_x 0
set root_sum_y 0
foreach iterm $register_roots {
    lassign [$iterm getAvgXY] found x y
    incr root_sum_x $x
    incr root_sum_y $y
    $iterm disconnect
}
foreach inst $wire_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && $net ne $register_root_net} { odb::dbNet_destroy $net }
}
if {$register_root_net ne $port_net} { odb::dbNet_destroy $register_root_net }
foreach iterm [$port_net getITerms] { $iterm disconnect }
set register_root_x [expr {round($root_sum_x / double([llength $register_roots]))}]
set register_root_y [expr {round($root_sum_y / double([llength $register_roots]))}]
utl::info FLW 965 [format "cts_post: %d wire buffers removed ahead of the register tree's %d root loads at (%.1f, %.1f)" \
    [llength $wire_buffers] [llength $register_roots] [mrl_um $register_root_x] [mrl_um $register_root_y]]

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
        set net [mrl_clock_net ${name}_repeater_$index]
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
        set leaf [mrl_buffer clk_htree_column_$index $tree_master $column $channel_y]
        [$leaf findITerm A] connect $run_net
        set leaf_net [mrl_clock_net clk_htree_2_$index]
        [$leaf findITerm Y] connect $leaf_net
        lappend tree_nets $leaf_net
        foreach pin [dict get $columns $column] { $pin connect $leaf_net }
    }
}

# DELAY CHAIN
# From the root's output to the registers' tree, placed evenly along the
# channel and then north or south to the tree's first buffer.
set register_net [mrl_clock_net clk_registers]

proc mrl_chain_point {fraction} {
    set run [expr {abs($::register_root_x - $::root_x)}]
    set rise [expr {abs($::register_root_y - $::channel_y)}]
    set distance [expr {$fraction * ($run + $rise)}]
    if {$distance <= $run} {
        return [list [expr {$::root_x + ($::register_root_x >= $::root_x ? 1 : -1) * $distance}] $::channel_y]
    }
    return [list $::register_root_x [expr {$::channel_y + ($::register_root_y >= $::channel_y ? 1 : -1) * ($distance - $run)}]]
}

proc mrl_build_chain {count} {
    set block [ord::get_db_block]
    foreach iterm $::register_roots { $iterm disconnect }
    foreach inst [$block getInsts] {
        if {[string match clk_chain_buffer_* [$inst getName]]} { odb::dbInst_destroy $inst }
    }
    foreach net [$block getNets] {
        if {[string match clk_chain_* [$net getName]]} { odb::dbNet_destroy $net }
    }
    if {$count == 0} {
        foreach iterm $::register_roots { $iterm connect $::root_net }
        return
    }
    set driver_net $::root_net
    for {set index 0} {$index < $count} {incr index} {
        lassign [mrl_chain_point [expr {($index + 0.5) / $count}]] x y
        set buffer [mrl_buffer clk_chain_buffer_$index $::chain_master $x $y]
        [$buffer findITerm A] connect $driver_net
        if {$index == $count - 1} {
            set driver_net $::register_net
        } else {
            set driver_net [mrl_clock_net clk_chain_$index]
        }
        [$buffer findITerm Y] connect $driver_net
    }
    foreach iterm $::register_roots { $iterm connect $::register_net }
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
    if {![dict exists $found clk $::corner]} { error "cts_post: no clk arrival at $name at $::corner: $found" }
    return [sta::time_sta_ui [dict get $found clk $::corner]]
}

proc mrl_measure {} {
    estimate_parasitics -placement
    # Arrivals are read from the timing graph, which this brings up to date.
    sta::worst_slack_cmd max
    set sum 0.0
    set pins {}
    foreach pin $::slice_pins {
        set arrival [mrl_pin_arrival [[$pin getInst] getName]/clk]
        set sum [expr {$sum + $arrival}]
        lappend pins $arrival
    }
    set slice_mean [expr {$sum / [llength $pins] + $::slice_insertion}]
    set register_mean [mean_clock_arrival clk $::corner]
    return [list $slice_mean $register_mean [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
}

set chain_count $::env(TOP_CHAIN_START)
set per_buffer {}
for {set round 0} {$round < 6} {incr round} {
    mrl_build_chain $chain_count
    lassign [mrl_measure] slice_mean register_mean pin_min pin_max
    set gap [expr {$slice_mean - $register_mean}]
    utl::info FLW 962 [format "cts_post: %d delay buffers, slice registers %.1f ps, top registers %.1f ps, gap %.1f ps, slice pins %.1f to %.1f ps at %s" \
        $chain_count $slice_mean $register_mean $gap $pin_min $pin_max $corner]
    if {$chain_count > 0} {
        set chain_in [mrl_pin_arrival clk_chain_buffer_0/A]
        set chain_out [mrl_pin_arrival clk_chain_buffer_[expr {$chain_count - 1}]/Y]
        set per_buffer [expr {($chain_out - $chain_in) / $chain_count}]
    }
    if {$per_buffer eq {}} { error "cts_post: TOP_CHAIN_START must be at least 1 to measure the chain" }
    set next [expr {max(0, $chain_count + round($gap / $per_buffer))}]
    if {$next == $chain_count} break
    if {$next == 0 && $gap < 0} {
        utl::warn FLW 963 "cts_post: the top's registers arrive after the slices' with no delay buffer"
    }
    set chain_count $next
}
if {$next != $chain_count} { error "cts_post: the delay chain did not settle ($chain_count, then $next)" }
set ::mrl_balance [list $chain_count $slice_mean $register_mean $gap]

# WIDE RULE
# The trunk and the H-tree take double width and double spacing on M6 and M7.
create_ndr -name MRL_CLK_2W2S -width {M6 0.064 M7 0.064} -spacing {M6 0.072 M7 0.072}
foreach net $tree_nets { assign_ndr -ndr MRL_CLK_2W2S -net [$net getName] }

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
lassign [mrl_measure] slice_mean register_mean pin_min pin_max
utl::info FLW 964 [format "cts_post: after repair, slice registers %.1f ps, top registers %.1f ps, slice pins %.1f to %.1f ps at %s, %d delay buffers" \
    $slice_mean $register_mean $pin_min $pin_max $corner [lindex $::mrl_balance 0]]
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
