# SLICE CLOCK TREE
# The tree is built here level by level (register_tree.tcl), and the tree
# builder is left with nothing to do. Every sink is six cells below the clock
# pin: the root beside the pin, a trunk to the centre buffer midway between
# the farthest taps, a tap, a clock gate or a free buffer standing in for
# one, a branch buffer, and a leaf buffer beside each cluster of registers
# or beside an SRAM's clock pin. The stock tree was balanced by the tree
# builder to its deepest gated branch and spread its sinks over 100 ps
# (run 023).
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts register_tree.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clk_net [$block findNet clk]
if {$clk_net eq "NULL"} { error "clock_tree: no clk net" }

# SINKS
# Registers and clock gates on clk, and the SRAMs' clock pins, which are
# taken off clk here so that they join the register tree rather than a macro
# tree of their own.
set sinks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend sinks $pin
}
foreach iterm [$clk_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
}

# TREE AND ROOT
set centre [mrl_register_tree clk $sinks]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}] [expr {[$pin_box yMax] + 2.0 * $dbu}]]
set root [mrl_tree_buffer [mrl_tree_master [mrl_tree_setting ROOT_BUFFER]] clk_root $root_point [list [$centre findITerm A]]]
[$root findITerm A] connect $clk_net
detailed_placement

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 and M6. The extraction of the top's trunk gave its M6 and M7 wires
# 14.4 ohm/um and 0.105 fF/um.
set_wire_rc -clock -resistance 0.0144 -capacitance 0.105
