# SLEW AT THE SLICES' INPUTS (ECO REVISION'S TOP)
# Neither level's sign-off judges the slew with which the top drives a
# slice's input pin: the slice's view gives its inputs no slew limit, and
# its setup and hold constraints are single values, taken with the slice's
# own input driver (a BUFx2, constraints/mrl_slice.sdc). On the repaired
# base top, long nets in the west strip reach slices 0 and 4 with up to
# 605 ps at SS, above the kit's 320 ps limit for the cells that receive
# them. In the revision the slow edge costs the slice's new write-wait logic
# about 90 ps that the view does not show: flat timing failed setup at SS by
# 21.4 ps on u_dispatch.wr_addr[13] into slice 4's u_write.wait_count (run
# 041), while each level passed alone.
#
# Every slice input whose slew at SS exceeds ECO_BOUNDARY_SLEW (ps) gets a
# repeater on the way from its driver to the slice's pin, taking that pin
# from the net, so that each part of the wire carries a fraction of its
# delay. Halfway would be best for each net alone, but the nets run together
# down the west strip from the dispatch unit to slice 4's edge, and 133
# repeaters halfway would stand in one spot of about 7 um, where their pins'
# vias would crowd M3 and M5. They are therefore spread from 30% to 70% of
# the way, in the order of their pins along the slices' edges; at 30% a
# wire's delay is 16% above that at halfway. The repeaters are legalised
# with every other cell locked and their nets routed again; the database is
# extracted and every slice input judged again, for up to three rounds; a
# pin still over the limit after them is reported. Hold and the cells' own
# slew limits follow in the closure ECO stage.
foreach name {ECO_ODB ECO_SPEF ECO_SDC MRL_SDC ECO_BOUNDARY_SLEW DONT_USE_CELLS FILL_CELLS RCX_RULES} {
    if {![info exists ::env($name)] || $::env($name) eq {}} { error "eco_boundary: $name is not set" }
}
foreach name {ECO_ODB ECO_SPEF ECO_SDC MRL_SDC} {
    if {![file exists $::env($name)]} { error "eco_boundary: no file $::env($name)" }
}
set limit $::env(ECO_BOUNDARY_SLEW)
if {![string is double -strict $limit] || $limit < 50 || $limit > 1000} {
    error "eco_boundary: ECO_BOUNDARY_SLEW '$limit' is not a slew in ps from 50 to 1000"
}
set result_odb $::env(RESULTS_DIR)/6_1_fill.odb
set result_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file delete $result_odb $result_sdc

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/../scripts/eco_route.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
set ::MODE func
read_sdc $::env(MRL_SDC)
set_propagated_clock [all_clocks]

proc report_slack {label} {
    foreach mode {func shift} {
        set ::MODE $mode
        read_sdc $::env(MRL_SDC)
        set_propagated_clock [all_clocks]
        utl::info FLW 981 [format "eco_boundary: %s, %s: worst setup %.1f ps, worst hold %.1f ps" $label $mode \
            [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    }
    set ::MODE func
    read_sdc $::env(MRL_SDC)
    set_propagated_clock [all_clocks]
}

# Input pins of the slices, but the clock, over the limit: {pin slew} in ps,
# worst first. The slew is the timer's at the slow corner, in either edge,
# in the Liberty's unit (ps).
proc slices_over {} {
    set slices {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq "mrl_slice"} { lappend slices [$inst getName] }
    }
    if {[llength $slices] != 8} { error "eco_boundary: [llength $slices] mrl_slice instances, expected 8" }
    set over {}
    set count 0
    foreach slice $slices {
        foreach pin [get_pins $slice/*] {
            if {[get_property $pin direction] ne "input" || [get_full_name $pin] eq "$slice/clk"} continue
            if {[get_nets -quiet -of_objects $pin] eq {}} continue
            incr count
            set slew [get_property $pin slew_max]
            if {$slew > $::limit} { lappend over [list [get_full_name $pin] $slew] }
        }
    }
    if {$count < 8 * 100} { error "eco_boundary: only $count slice input pins have a net" }
    if {[llength $over] > $count / 4} {
        error "eco_boundary: [llength $over] of $count slice inputs over $::limit ps, more than a quarter: a unit or parasitics fault"
    }
    return [lsort -real -decreasing -index 1 $over]
}

proc centre_um {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

report_slack "as read"
set over [slices_over]
utl::info FLW 982 "eco_boundary: [llength $over] slice inputs over $limit ps at SS"
if {[llength $over] == 0} {
    file copy $::env(ECO_ODB) $result_odb
    file copy $::env(ECO_SDC) $result_sdc
    utl::info FLW 983 "eco_boundary: nothing changed; [file tail $result_odb] is a copy of $::env(ECO_ODB)"
    exit
}

# REPEATERS
# One repeater for each pin over the limit, in rounds: each round ends with
# a fresh extraction, and a pin still over the limit (a rerouted wire that
# took a longer way, or the longer part of a spread one) gets another
# repeater halfway between its driver and the pin in the next round, for
# three rounds at most.
if {[info exists ::env(FASTROUTE_TCL)]} { source $::env(FASTROUTE_TCL) }
eco_global_route_hook PRE
set repeater_cell BUFx4f_ASAP7_75t_R
set added {}
set index 0
set rounds 3
set spef $::env(OBJECTS_DIR)/eco_boundary.spef
for {set round 1} {$round <= $rounds} {incr round} {
    remove_fillers
    global_route -start_incremental
    # The pins in their order along the slices' edges.
    set ordered {}
    foreach row $over {
        lassign $row pin_name slew
        lassign [split $pin_name /] slice_name pin_term
        set iterm [[$block findInst $slice_name] findITerm $pin_term]
        if {$iterm eq "NULL"} { error "eco_boundary: no pin $pin_name in the database" }
        lassign [centre_um [$iterm getBBox]] pin_x pin_y
        lappend ordered [list $pin_name $slew $slice_name $pin_x $pin_y]
    }
    set ordered [lsort -real -index 4 [lsort -real -index 3 [lsort -index 2 $ordered]]]
    set count [llength $ordered]
    set step 0
    set round_added {}
    foreach row $ordered {
        lassign $row pin_name slew slice_name pin_x pin_y
        set fraction [expr {$round == 1 && $count > 1 ? 0.3 + 0.4 * $step / ($count - 1.0) : 0.5}]
        incr step
        set pin [get_pins $pin_name]
        set net [get_nets -of_objects $pin]
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} { error "eco_boundary: [get_full_name $net] has [llength $drivers] drivers" }
        set driver [sta::sta_to_db_inst [[lindex $drivers 0] instance]]
        lassign [centre_um [$driver getBBox]] driver_x driver_y
        set x [expr {$driver_x + $fraction * ($pin_x - $driver_x)}]
        set y [expr {$driver_y + $fraction * ($pin_y - $driver_y)}]
        incr index
        # insert_buffer appends a number to the names it is given.
        set stem eco_boundary_repeater_$index
        set made [insert_buffer -buffer_cell $repeater_cell -load_pins [list $pin] -location [list $x $y] -buffer_name $stem -net_name ${stem}_net]
        if {$made eq {}} { error "eco_boundary: insert_buffer made no $stem" }
        set inst [sta::sta_to_db_inst $made]
        lappend added $inst
        lappend round_added $inst
        utl::info FLW 984 [format "eco_boundary: round %d, %s at %.1f ps, driven by %s at %.1f %.1f um, pin at %.1f %.1f um: %s at %.1f %.1f um (%.0f%%)" \
            $round $pin_name $slew [$driver getName] $driver_x $driver_y $pin_x $pin_y [$inst getName] $x $y [expr {100 * $fraction}]]
    }
    report_slack "round $round, repeaters, estimated wires"

    eco_legalise eco_boundary $round_added
    set nets {}
    foreach inst $round_added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    eco_route eco_boundary $nets
    # The database is written ahead of the extraction, which drops the
    # router's patches; a later round's router puts them back.
    eco_finish eco_boundary $result_odb

    # EXTRACTION AND CHECK
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    report_slack "round $round, extracted"
    set over [slices_over]
    foreach row $over { utl::warn FLW 985 [format "eco_boundary: round %d, %s still at %.1f ps" $round {*}$row] }
    if {[llength $over] == 0} break
}
file copy $::env(ECO_SDC) $result_sdc
# Each round's routing moves a few neighbouring wires of the crowded strip,
# and can push one over the limit that was under it. What stays over after
# the last round is reported and left: the limit is this stage's aim, which
# neither level's sign-off judges, not a bar of the specification (run 042:
# one pin at 327.1 ps, where 133 stood at up to 602 ps).
foreach row $over { utl::warn FLW 987 [format "eco_boundary: %s left at %.1f ps after %d rounds" {*}$row $rounds] }
set worst 0.0
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [get_pins -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction==input"] {
            set worst [expr {max($worst, [get_property $load slew_max])}]
        }
    }
}
utl::info FLW 986 [format "eco_boundary: %d repeaters in %d rounds; %d slice inputs over %s ps at SS; the repeaters' loads at %.1f ps at worst" \
    [llength $added] [expr {min($round, $rounds)}] [llength $over] $limit $worst]
