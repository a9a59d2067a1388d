# SCAN FLOPS
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
if {[info exists ::env(SCAN_CHAINS)]} { set chain_count $::env(SCAN_CHAINS) }
set keep_pattern {}
if {[info exists ::env(SCAN_KEEP_PATTERN)]} { set keep_pattern $::env(SCAN_KEEP_PATTERN) }
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
if {$buffer_master eq "NULL"} { error "scan_stitch: no BUFx2_ASAP7_75t_R" }

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {$keep_pattern ne {} && [regexp $keep_pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
if {[llength $flops] < $chain_count} { error "scan_stitch: [llength $flops] scan flops for $chain_count chains" }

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
# The flops are cut into horizontal bands of equal count, the northern band
# for chain 0, whose pins sit highest on the edges. Each band runs west to
# east in strips 5 um wide, up one strip and down the next, so that each hop
# is short and the chain enters on the west and leaves on the east.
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

# STITCHING
# SDFH has only QN, so each flop's SI takes the previous flop's QN and every
# flop inverts what passes through it.
set core [$block getCoreArea]
set report_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set in_net [port_net $block "scan_in\[$chain\]"]
    set out_net [port_net $block "scan_out\[$chain\]"]

    set head [lindex $members 0]
    lassign [$head getLocation] head_x head_y
    set head_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    add_buffer $block $buffer_master "scan_in_buffer_$chain" $in_net $head_net [expr {[$core xMin] + $dbu}] $head_y

    set previous $head_net
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} { error "scan_stitch: [$inst getName]/QN is not connected" }
    }

    # The RTL ties scan_out low, so its tie cell gives way to the chain's end.
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        if {![string match TIE* [[$driver getMaster] getName]]} {
            error "scan_stitch: scan_out\[$chain\] is driven by [$driver getName], not a tie cell"
        }
        odb::dbInst_destroy $driver
    }
    set tail [lindex $members end]
    lassign [$tail getLocation] tail_x tail_y
    add_buffer $block $buffer_master "scan_out_buffer_$chain" $previous $out_net [expr {[$core xMax] - 2 * $dbu}] $tail_y

    set length [llength $members]
    lappend report_lines [format "chain %d  %4d flops  parity %s  %s -> %s" $chain $length \
        [expr {$length % 2 ? "inverting" : "true"}] [$head getName] [$tail getName]]
    utl::info FLW 911 "scan_stitch: chain $chain, $length flops, from x = [expr {$head_x / double($dbu)}] to [expr {$tail_x / double($dbu)}] um"
}

# TEST MODE BUFFER
# buffer_ports leaves inputs under case analysis alone, so test_mode gets its
# port buffer here when the flow's constraints hold it.
set test_net [port_net $block test_mode]
set test_loads [$test_net getITerms]
set first_load [[lindex $test_loads 0] getInst]
if {[llength $test_loads] != 1 || ![string match BUF* [[$first_load getMaster] getName]]} {
    set test_buffered [odb::dbNet_create $block test_mode_buffered]
    set test_bterm [$block findBTerm test_mode]
    lassign [[lindex [$test_bterm getBPins] 0] getBoxes] pin_box
    foreach iterm $test_loads {
        $iterm disconnect
        $iterm connect $test_buffered
    }
    add_buffer $block $buffer_master test_mode_buffer $test_net $test_buffered [expr {[$core xMin] + $dbu}] [$pin_box yMin]
}
global_connect

# CHAIN FILE
# One line a chain for the scan simulation: its length and whether a bit
# shifted in leaves scan_out inverted, then the flops from scan_in on.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# written by scan_stitch.tcl after global placement; a bit in flop i (from 0) is scan_in inverted i times"
foreach line $report_lines { puts $chain_file $line }
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $chain_file "order $chain [lmap inst [lindex $chains $chain] { $inst getName }]"
}
close $chain_file
utl::info FLW 912 "scan_stitch: $total flops in $chain_count chains, listed in scan_chains.txt"
