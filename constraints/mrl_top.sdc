# MODE
set mode func
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
if {[info exists ::MODE]} { set mode $::MODE }
if {$mode ni {func shift flow repair}} { error "mrl_top.sdc: unknown mode '$mode'" }

# CORE CLOCK PERIOD
# In ps: 1000 for the 1.0 GHz revisions, 909 for the 1.1 GHz grade, given
# as CLK_PERIOD_PS (an environment or Tcl variable). Setup uncertainty is 3%
# of the period, to 0.1 ps. The register port keeps 4 ns in both grades.
set clk_period 1000
if {[info exists ::env(CLK_PERIOD_PS)]} { set clk_period $::env(CLK_PERIOD_PS) }
if {[info exists ::CLK_PERIOD_PS]} { set clk_period $::CLK_PERIOD_PS }
if {![string is double -strict $clk_period] || $clk_period < 500 || $clk_period > 2000} {
    error "mrl_top.sdc: CLK_PERIOD_PS '$clk_period' is not a period in ps from 500 to 2000"
}

if {$mode in {func flow repair}} {
    set core_period $clk_period
    set register_period 4000
    set core_setup_uncertainty [expr {round(0.3 * $core_period) / 10.0}]
    set register_setup_uncertainty 120
} else {
    set core_period 10000
    set register_period 10000
    set core_setup_uncertainty 300
    set register_setup_uncertainty 300
}

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup $register_setup_uncertainty [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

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
    # Functional operation: reset synchronizers in use, clock gates follow their enables.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift: every scan flop takes its scan input.
    set_case_analysis 1 [get_ports scan_en]
    # Shift: reset synchronizers bypassed and every clock gate held open.
    set_case_analysis 1 [get_ports test_mode]
}
# In the flow's own modes both test controls are left free, so that repair
# times the scan paths and buffers the enables' nets like any other. Held
# at 0 there, scan_en reached 1,348 scan enables through one input buffer
# (15.8 ns of slew, run 020).
if {$mode eq "repair"} {
    # The 1.1 GHz grade's flow mode, which times what sign-off measures.
    # scan_en and test_mode stay free, so that repair times the scan paths
    # (their hold as in shift) and buffers both nets, but their own paths are
    # not timed: sign-off holds them in every mode.
    # In the flow's mode of the 1.0 GHz revisions, scan_en's path into
    # slice 5 was its worst (+5.6 ps) where sign-off read +124.3 ps; on the
    # same layout at 909 ps that mode read -79.0 ps there and -77.1 ps on
    # the reset synchronizer's bypass from rst_n to req_ready, where the
    # functional mode read +36.0 ps (run 036). Held by case
    # analysis instead, test_mode was left unbuffered at the clock gates
    # (514 ps of slew against 320, run 036).
    set_false_path -from [get_ports {scan_en test_mode}]
    # rst_n reaches req_ready only through the reset synchronizer's bypass,
    # which test_mode selects in shift alone, where the bound is 10 ns.
    set_false_path -from [get_ports rst_n] -to [get_ports req_ready]
}

# PORT GROUPS
set request_inputs [get_ports {req_valid req_src* req_grp* req_iif* req_tag*}]
set result_outputs [get_ports {res_valid res_data*}]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n scan_en test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $request_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $core_scan_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {reg_clk reg_rst_n scan_in[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $register_inputs
set_load 4 [get_ports req_ready]
set_load 10 $result_outputs
set_load 4 $register_outputs
set_load 4 [get_ports scan_out*]

# PORT BUDGETS
# The request, result, register and scan ports count from the registers'
# mean clock arrival in every mode, as their budgets are set. The test
# controls and the resets count from the clock pin. Before the clock tree
# the mean arrival is the pin. In shift the scan and data ports counted from
# the pin, 610 ps before the mean arrival, and missed their budgets (run 020).
source /opt/signoff/sdc.tcl
set core_pin [list -clock clk]
set register_pin [list -clock reg_clk]
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# CORE CLOCK PORTS
set_input_delay {*}$core_outside -max 400 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 400 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]
set_output_delay {*}$core_outside -max 500 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# The scan ports take the request's share of the period in both modes, and
# count from the same reference as the request ports. Chain 9 crosses the
# die between two of its own flops and not at a port. scan_in[9] and
# scan_out[9] only reach the flops of the west and east strips next to
# them, so they keep the core budget.
# The budget is 400 ps in time, like the request's, at both grades.
if {$mode eq "shift"} {
    set core_scan_budget [expr {0.4 * $core_period}]
} else {
    set core_scan_budget 400
}
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# REGISTER CLOCK PORTS
set_input_delay {*}$register_outside -max 1800 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 1800 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

set register_scan_budget [expr {0.4 * $register_period}]
set_input_delay {*}$register_outside -max $register_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_outside -max $register_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[8]}]

# RESETS AND TEST CONTROLS
# Sign-off's modes hold scan_en and test_mode, and they count from the clock
# pin. The flow's own mode times them like the request, from the registers'
# mean arrival, so that repair buffers their nets without hold buffers for
# an early arrival at the pin.
# They are static while the core runs, so there they arrive with the mean:
# with the 400 ps budget, their paths into the slices' test pins missed by
# 262 ps and repair after global route crashed on them (run 021).
if {$mode in {flow repair}} {
    set_input_delay {*}$core_outside -max 0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
} else {
    set_input_delay {*}$core_pin -max 400 [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_pin -min 0 [get_ports {scan_en test_mode}]
}
set_input_delay {*}$core_pin -max 400 [get_ports rst_n]
set_input_delay {*}$core_pin -min 0 [get_ports rst_n]
set_input_delay {*}$register_pin -max 1800 [get_ports reg_rst_n]
set_input_delay {*}$register_pin -min 0 [get_ports reg_rst_n]
# rst_n is asynchronous in every mode. It clears the core's reset
# synchronizer at once and reaches req_ready through it, and its release is
# retimed by the synchronizer, so its paths are bounded by one core period
# instead of the clock's setup and hold relation. In shift the synchronizer
# is bypassed but still clocked, and its first stage missed hold by 617 ps
# against the clock pin (run 020).
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# No hold relation holds for an asynchronous input: see the bound above.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n does the same in the register port: one reg_clk period.
set_max_delay -ignore_clock_latency $register_period -from [get_ports reg_rst_n]
# No hold relation holds for an asynchronous input: see the bound above.
set_false_path -hold -from [get_ports reg_rst_n]

# CLOCK CROSSINGS
# The held command crosses from reg_clk into clk under the synchronized
# port_req level, and port_req itself enters a synchronizer in clk. Both are
# bounded by one core period, the destination's.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks clk]
# The command is steady from two clk edges before the core copies it until
# the port has seen done, and port_req enters a synchronizer, so no hold
# relation applies.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The busy and done levels enter synchronizers in reg_clk, and reg_rdata
# loads the counter snapshot once done has been seen. The snapshot is bounded
# by one core period, and the levels share that tighter bound.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks reg_clk]
# reg_rdata loads the snapshot only after done has passed the reg_clk
# synchronizer, and busy and done enter synchronizers, so no hold relation
# applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# TEST CONTROLS IN THE FLOW'S MODE
if {$mode eq "flow"} {
    # In the flow's own mode only, where scan_en and test_mode are left free
    # so that repair buffers their nets: their paths into the register
    # port's flops and outputs fall under the clk-to-reg_clk bound of one
    # core period above, which the register port's 1.8 ns output budget
    # alone exceeds (-2.2 ns at reg_ack, run 021). Both are held in every
    # sign-off mode, where this exception does not exist.
    set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks reg_clk]
}
