# PORT BUDGETS AND REPAIR
# The port budgets count from the registers' mean clock arrival, which only
# exists now that the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(MRL_SDC)
set_propagated_clock [all_clocks]
global_connect
estimate_parasitics -placement
# TAP BALANCE
# Only where TREE_BALANCE_PS is set (the 1.1 GHz grade): see register_tree.tcl.
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts register_tree.tcl]
if {[mrl_tree_balance clk] > 0} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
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
