# MODE
set mode func
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
if {[info exists ::MODE]} { set mode $::MODE }
if {$mode ni {func shift flow repair}} { error "mrl_slice.sdc: unknown mode '$mode'" }

# CORE CLOCK PERIOD
# In ps: 1000 for the 1.0 GHz revisions, 909 for the 1.1 GHz grade, given
# as CLK_PERIOD_PS (an environment or Tcl variable). Setup uncertainty is 3%
# of the period, to 0.1 ps.
set core_period 1000
if {[info exists ::env(CLK_PERIOD_PS)]} { set core_period $::env(CLK_PERIOD_PS) }
if {[info exists ::CLK_PERIOD_PS]} { set core_period $::CLK_PERIOD_PS }
if {![string is double -strict $core_period] || $core_period < 500 || $core_period > 2000} {
    error "mrl_slice.sdc: CLK_PERIOD_PS '$core_period' is not a period in ps from 500 to 2000"
}

if {$mode in {func flow repair}} {
    set period $core_period
    set setup_uncertainty [expr {round(0.3 * $period) / 10.0}]
} else {
    set period 10000
    set setup_uncertainty 300
}

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have only a typical view, so their delays and setup checks carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram*]

# TEST CONTROLS
if {$mode eq "func"} {
    # Capture and functional operation: scan shift is off.
    set_case_analysis 0 [get_ports scan_en]
    # Functional operation: the clock gates follow their enables.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift: every scan flop takes its scan input.
    set_case_analysis 1 [get_ports scan_en]
    # Shift: test_mode holds every clock gate open.
    set_case_analysis 1 [get_ports test_mode]
}
# In the flow's own modes both test controls are left free, so that repair
# times the scan paths and buffers the enables' nets like any other.
if {$mode eq "repair"} {
    # The 1.1 GHz grade's flow mode, which times what sign-off measures.
    # scan_en and test_mode stay free, so that repair times the scan paths
    # (their hold as in shift) and buffers both nets, but their own paths are
    # not timed: sign-off holds them in every mode. Held by case
    # analysis instead, test_mode was left unbuffered at the clock gates
    # (514 ps of slew against 320, run 036).
    set_false_path -from [get_ports {scan_en test_mode}]
}

# PORT GROUPS
set east_outputs [get_ports {rst_out req_valid_out req_src_out* req_grp_out* wr_valid_out wr_addr_out* wr_data_out* res_valid_out res_hit_out res_rule_out* res_word_out* scan_out*}]
set west_inputs [get_ports {rst_in slice_id* req_valid_in req_src_in* req_grp_in* wr_valid_in wr_addr_in* wr_data_in* res_hit_in res_rule_in* res_word_in* scan_in*}]
set test_inputs [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $west_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $test_inputs
set_load 4 $east_outputs
set_load 10 [get_ports wr_ack]

# PORT BUDGETS
# A neighbour's output register drives each west input across a channel of
# at most 12 um, so the period is split evenly between the sender's output
# side and the receiver's input side. Each side's check takes the 30 ps
# uncertainty that the joined path takes once, and that spare covers the
# channel wire (under 10 ps). wr_ack is registered in the top's west strip,
# up to about 500 um away: the slice keeps 300 ps for its register and the
# wire to its pin, which do not shrink with the period, and the top gets the
# rest (700 ps at 1.0 GHz, 609 ps at 1.1 GHz; specification, port budgets).
# In shift the top gets 70% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set neighbour_budget [expr {0.5 * $period}]
if {$mode eq "shift"} {
    set ack_budget [expr {0.7 * $period}]
} else {
    set ack_budget [expr {$period - 300}]
}

set_input_delay {*}$outside -max $neighbour_budget $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_input_delay {*}$outside -max $neighbour_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

set_output_delay {*}$outside -max $neighbour_budget $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
set_output_delay {*}$outside -max $ack_budget [get_ports wr_ack]
set_output_delay {*}$outside -min 0 [get_ports wr_ack]
