# SCAN FLOPS
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set keep_pattern {}
if {[info exists ::env(SCAN_KEEP_PATTERN)]} { set keep_pattern $::env(SCAN_KEEP_PATTERN) }
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
if {$buffer_master eq "NULL"} { error "scan_stitch: no BUFx2_ASAP7_75t_R" }

# The clock of a flop is found by following its clock pin back through
# buffers, inverters and clock gates to a port.
proc clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq {}} { error "scan_stitch: clock net [$net getName] has no driver" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "scan_stitch: clock net [$net getName] is driven by [$driver getName] ($master)"
        }
    }
}

set core [$block getCoreArea]
set center [expr {([$core xMin] + [$core xMax]) / 2}]
set west_flops {}
set east_flops {}
set register_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set kept [expr {$keep_pattern ne {} && [regexp $keep_pattern [$inst getName]]}]
    if {[string match DFF* $master] && !$kept} { error "scan_stitch: [$inst getName] ($master) was not made a scan flop" }
    if {![string match SDFH* $master]} continue
    if {$kept} { error "scan_stitch: [$inst getName] is a reset synchronizer stage but a scan flop" }
    lassign [$inst getLocation] x y
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq "reg_clk"} {
        lappend register_flops [list $inst $x $y]
    } elseif {$clock ne "clk"} {
        error "scan_stitch: [$inst getName] is clocked from $clock"
    } elseif {$x < $center} {
        lappend west_flops [list $inst $x $y]
    } else {
        lappend east_flops [list $inst $x $y]
    }
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "scan_stitch: port $name has no net" }
    return $net
}

proc add_buffer {block master name input output x y} {
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# CHAIN ORDER
# As in the slice, the flops run west to east in strips 5 um wide, up one
# strip and down the next. Chain 9 takes the west flops first, so that it
# crosses the die once.
proc serpentine {flops dbu} {
    set strip [expr {5 * $dbu}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {$x / $strip}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height $x $inst]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed { lindex $entry 3 }]
}

set register_chain [serpentine $register_flops $dbu]
if {[llength $register_chain] == 0} { error "scan_stitch: no reg_clk scan flops" }
set core_chain [concat [serpentine $west_flops $dbu] [serpentine $east_flops $dbu]]
if {[llength $core_chain] == 0} { error "scan_stitch: no clk scan flops" }

# STITCHING
# SDFH has only QN, so each flop's SI takes the previous flop's QN and every
# flop inverts what passes through it. The run of flops is put on the net
# that the stitch replaces, between its driver and the load given.
proc insert_run {members net load} {
    if {[llength $members] == 0} { return }
    $load disconnect
    set previous $net
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} { error "scan_stitch: [$inst getName]/QN is not connected" }
    }
    $load connect $previous
}

# SLICE CHAINS
# Chains 0 to 7 are the RTL's joins through the slice rows and carry no top
# flop, so that the slices' scan inputs stay as in the RTL for the
# equivalence checks. They are only checked here.
proc buffered_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output NULL
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { set output [[$inst findITerm Y] getNet] }
            if {$output ne "NULL"} {
                lappend pending $output
            } else {
                lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $loads
}

set report_lines {}
for {set chain 0} {$chain < 8} {incr chain} {
    set west_slice u_slice_[expr {4 * ($chain / 4)}]
    set east_slice u_slice_[expr {4 * ($chain / 4) + 3}]
    set slice_chain [expr {$chain % 4}]
    set west_pin "$west_slice/scan_in\[$slice_chain\]"
    set east_port "scan_out\[$chain\]"
    set loads [buffered_loads [port_net $block "scan_in\[$chain\]"]]
    if {[llength $loads] != 1 || [lindex $loads 0] ne $west_pin} {
        error "scan_stitch: scan_in\[$chain\] reaches [llength $loads] loads ([join $loads {, }]), not $west_pin alone"
    }
    set inst [$block findInst $east_slice]
    if {$inst eq "NULL"} { error "scan_stitch: no $east_slice" }
    set net [[$inst findITerm "scan_out\[$slice_chain\]"] getNet]
    if {$net eq "NULL"} { error "scan_stitch: $east_slice/scan_out\[$slice_chain\] is open" }
    set loads [buffered_loads $net]
    if {[llength $loads] != 1 || [lindex $loads 0] ne $east_port} {
        error "scan_stitch: $east_slice/scan_out\[$slice_chain\] reaches [llength $loads] loads ([join $loads {, }]), not $east_port alone"
    }
    lappend report_lines [format "chain %d     0 flops  slices only  %s -> %s/scan_out\[%d\]" $chain $west_pin $east_slice $slice_chain]
}

# TOP CHAINS
# The RTL ties scan_out[8] and scan_out[9] low, so each tie cell gives way
# to its chain's end. The port buffers sit on the core's west and east
# edges at the height of the chain's first and last flop.
proc stitch_port_chain {block master chain members} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set in_net [port_net $block "scan_in\[$chain\]"]
    set out_net [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        if {![string match TIE* [[$driver getMaster] getName]]} {
            error "scan_stitch: scan_out\[$chain\] is driven by [$driver getName], not a tie cell"
        }
        odb::dbInst_destroy $driver
    }
    set head_net [odb::dbNet_create $block scan_in_buffered_$chain]
    add_buffer $block $master scan_in_buffer_$chain $in_net $head_net \
        [expr {[$core xMin] + $dbu}] [lindex [[lindex $members 0] getLocation] 1]
    set tail_net [odb::dbNet_create $block scan_out_buffered_$chain]
    set tail_buffer [add_buffer $block $master scan_out_buffer_$chain $tail_net $out_net \
        [expr {[$core xMax] - 2 * $dbu}] [lindex [[lindex $members end] getLocation] 1]]
    insert_run $members $head_net [$tail_buffer findITerm A]
}

stitch_port_chain $block $buffer_master 8 $register_chain
lappend report_lines [format "chain 8  %4d flops  reg_clk  %s -> %s" [llength $register_chain] \
    [[lindex $register_chain 0] getName] [[lindex $register_chain end] getName]]

stitch_port_chain $block $buffer_master 9 $core_chain
lappend report_lines [format "chain 9  %4d flops  clk  %d west  %d east  %s -> %s" [llength $core_chain] \
    [llength $west_flops] [llength $east_flops] [[lindex $core_chain 0] getName] [[lindex $core_chain end] getName]]
global_connect

# CHAIN FILE
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# written by flow/mrl_top/scan_stitch.tcl after global placement; chains 0 to 7 hold only the slices' chains, 8 and 9 the top's flops"
foreach line $report_lines { puts $chain_file $line }
puts $chain_file "order 8 [join [lmap inst $register_chain { $inst getName }]]"
puts $chain_file "order 9 [join [lmap inst $core_chain { $inst getName }]]"
close $chain_file
foreach line $report_lines { utl::info FLW 913 "scan_stitch: $line" }
utl::info FLW 914 "scan_stitch: [llength $west_flops] west and [llength $east_flops] east clk flops on chain 9, [llength $register_chain] reg_clk flops on chain 8, listed in scan_chains.txt"
