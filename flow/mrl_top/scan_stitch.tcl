# SCAN FLOPS
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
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
# As in the slice, the flops are cut into horizontal bands of equal count,
# the northern band for the lowest chain, and each band runs west to east in
# strips 5 um wide, up one strip and down the next.
proc serpentine {flops chain_count dbu} {
    set strip [expr {5 * $dbu}]
    set flops [lsort -integer -decreasing -index 2 $flops]
    set total [llength $flops]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set keyed {}
        foreach flop [lrange $flops $first $last] {
            lassign $flop inst x y
            set column [expr {$x / $strip}]
            set height [expr {$column % 2 ? -$y : $y}]
            lappend keyed [list $column $height $x $inst]
        }
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -integer -index 1 $keyed]
        set keyed [lsort -integer -index 0 $keyed]
        lappend chains [lmap entry $keyed { lindex $entry 3 }]
    }
    return $chains
}

set core_chains 8
set west_chains [serpentine $west_flops $core_chains $dbu]
set east_chains [serpentine $east_flops $core_chains $dbu]
set register_chain [lindex [serpentine $register_flops 1 $dbu] 0]
if {[llength $register_chain] == 0} { error "scan_stitch: no reg_clk scan flops" }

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

proc only_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { error "scan_stitch: net [$net getName] has [llength $loads] loads, not one" }
    return [lindex $loads 0]
}

# The port buffers of scan_in and scan_out already sit on the RTL's joins to
# slice columns 0 and 3, so the top's flops go between them and the slices.
set report_lines {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set row [expr {$chain / 4}]
    set slice_chain [expr {$chain % 4}]
    set west_slice [$block findInst u_slice_[expr {4 * $row}]]
    set east_slice [$block findInst u_slice_[expr {4 * $row + 3}]]
    if {$west_slice eq "NULL" || $east_slice eq "NULL"} { error "scan_stitch: no slice at the ends of row $row" }

    set west_pin [$west_slice findITerm "scan_in\[$slice_chain\]"]
    set west_net [$west_pin getNet]
    if {$west_net eq "NULL"} { error "scan_stitch: [$west_slice getName]/scan_in\[$slice_chain\] is open" }
    insert_run [lindex $west_chains $chain] $west_net $west_pin

    set east_net [[$east_slice findITerm "scan_out\[$slice_chain\]"] getNet]
    if {$east_net eq "NULL"} { error "scan_stitch: [$east_slice getName]/scan_out\[$slice_chain\] is open" }
    insert_run [lindex $east_chains $chain] $east_net [only_load $east_net]

    set members [concat [lindex $west_chains $chain] [lindex $east_chains $chain]]
    lappend report_lines [format "chain %d  %4d flops  %3d west  %3d east  %s -> %s" $chain [llength $members] \
        [llength [lindex $west_chains $chain]] [llength [lindex $east_chains $chain]] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# Chain 8 has no port buffers, and the RTL ties scan_out[8] low, so its tie
# cell gives way to the chain's end.
set in_net [port_net $block "scan_in\[8\]"]
set out_net [port_net $block "scan_out\[8\]"]
foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} {
        error "scan_stitch: scan_out\[8\] is driven by [$driver getName], not a tie cell"
    }
    odb::dbInst_destroy $driver
}
set head [lindex $register_chain 0]
set head_net [odb::dbNet_create $block scan_in_buffered_8]
add_buffer $block $buffer_master scan_in_buffer_8 $in_net $head_net [expr {[$core xMin] + $dbu}] [lindex [$head getLocation] 1]
set tail_net [odb::dbNet_create $block scan_out_buffered_8]
set tail_buffer [add_buffer $block $buffer_master scan_out_buffer_8 $tail_net $out_net \
    [expr {[$core xMax] - 2 * $dbu}] [lindex [[lindex $register_chain end] getLocation] 1]]
insert_run $register_chain $head_net [$tail_buffer findITerm A]
lappend report_lines [format "chain 8  %4d flops  reg_clk  %s -> %s" [llength $register_chain] \
    [$head getName] [[lindex $register_chain end] getName]]
global_connect

# CHAIN FILE
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# written by flow/mrl_top/scan_stitch.tcl after global placement; top flops only, each slice's chain sits between west and east"
foreach line $report_lines { puts $chain_file $line }
for {set chain 0} {$chain < $core_chains} {incr chain} {
    puts $chain_file "west $chain [join [lmap inst [lindex $west_chains $chain] { $inst getName }]]"
    puts $chain_file "east $chain [join [lmap inst [lindex $east_chains $chain] { $inst getName }]]"
}
puts $chain_file "order 8 [join [lmap inst $register_chain { $inst getName }]]"
close $chain_file
foreach line $report_lines { utl::info FLW 913 "scan_stitch: $line" }
utl::info FLW 914 "scan_stitch: [llength $west_flops] west and [llength $east_flops] east clk flops, [llength $register_chain] reg_clk flops, listed in scan_chains.txt"
