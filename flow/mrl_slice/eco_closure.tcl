# ROUTED SLICE
foreach name {ECO_ODB ECO_SPEF ECO_SDC MRL_SDC ECO_SLEW_MARGIN ECO_HOLD_MARGIN CORNERS DONT_USE_CELLS FILL_CELLS RCX_RULES} {
    if {![info exists ::env($name)] || $::env($name) eq {}} { error "eco_closure: $name is not set" }
}
foreach name {ECO_ODB ECO_SPEF ECO_SDC MRL_SDC} {
    if {![file exists $::env($name)]} { error "eco_closure: no file $::env($name)" }
}
set slew_margin $::env(ECO_SLEW_MARGIN)
if {![string is double -strict $slew_margin] || $slew_margin < 0 || $slew_margin >= 50} {
    error "eco_closure: ECO_SLEW_MARGIN '$slew_margin' is not a percentage below 50"
}
set slow_corner WC
if {$slow_corner ni $::env(CORNERS)} { error "eco_closure: corner $slow_corner is not among CORNERS ($::env(CORNERS))" }
set modes {func shift}

set result_odb $::env(RESULTS_DIR)/6_1_fill.odb
set result_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file delete $result_odb $result_sdc

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts eco_route.tcl]
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
# Hold repair keeps to the flow's cells. Without this it chose the kit's
# HB4xp67 hold buffers, which the flow does not use (run 028).
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The SPEF is read ahead of the constraints: the port budgets count from the
# registers' mean clock arrival, which is wrong until the wires are known.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1

proc load_mode {mode} {
    set ::MODE $mode
    read_sdc $::env(MRL_SDC)
    set_propagated_clock [all_clocks]
}

# SLEW REPORTS
# Rows of {pin limit slew} in ps at the slow corner, from the timer's own
# slew check, so that each pin is held to its Liberty or SDC limit.
proc slew_rows {args} {
    set report_file $::env(OBJECTS_DIR)/eco_closure_slew.rpt
    report_check_types -max_slew -scenes $::slow_corner -digits 2 {*}$args > $report_file
    set report [open $report_file]
    set rows {}
    while {[gets $report line] >= 0} {
        if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit slew]} {
            close $report
            error "eco_closure: unread line in the slew report: '$line'"
        }
        lappend rows [list $pin $limit $slew]
    }
    close $report
    return $rows
}

proc margin_excess {limit slew} {
    expr {$slew - $limit * (1.0 - $::slew_margin / 100.0)}
}

# Every pin over its margin in the design. The report is sorted by slack, so
# it holds them all once its last row is further from the limit than any
# pin's margin.
proc design_over_margin {} {
    set count 2000
    set rows [slew_rows -max_count $count]
    if {[llength $rows] == 0} { error "eco_closure: the slew report has no pin" }
    set widest 0.0
    set over {}
    foreach row $rows {
        lassign $row pin limit slew
        set widest [expr {max($widest, $limit * $::slew_margin / 100.0)}]
        if {[margin_excess $limit $slew] > 0} { lappend over $row }
    }
    lassign [lindex $rows end] pin limit slew
    if {[llength $rows] == $count && $limit - $slew <= $widest} {
        error "eco_closure: more than $count pins lie within $::slew_margin% of their slew limit"
    }
    return $over
}

# The pin of a net furthest over its margin: {excess pin limit slew}.
proc net_worst {net} {
    set worst {}
    foreach row [slew_rows -net $net -max_count 1000] {
        lassign $row pin limit slew
        set excess [margin_excess $limit $slew]
        if {$worst eq {} || $excess > [lindex $worst 0]} { set worst [list $excess $pin $limit $slew] }
    }
    if {$worst eq {}} { error "eco_closure: net [get_full_name $net] has no pin with a slew limit" }
    return $worst
}

proc net_of {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq {}} { set pin [get_ports -quiet $pin_name] }
    if {$pin eq {}} { error "eco_closure: no pin or port $pin_name" }
    return [get_nets -of_objects $pin]
}

proc driver_of {net} {
    set net_name [get_full_name $net]
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            error "eco_closure: $net_name is driven by port [get_full_name $port] with no cell to upsize"
        }
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} { error "eco_closure: $net_name has [llength $drivers] drivers" }
    return [sta::sta_to_db_inst [[lindex $drivers 0] instance]]
}

proc dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Larger cells of the same function in the master's own library, which
# holds one threshold voltage, smallest first.
proc larger_masters {master} {
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set cell [lindex [get_lib_cells */[$master getName]] 0]
    sta::make_equiv_cells [$cell liberty_library]
    set sizes {}
    foreach equivalent [sta::find_equiv_cells $cell] {
        set name [$equivalent name]
        if {[dont_use $name]} continue
        set candidate [[ord::get_db] findMaster $name]
        if {$candidate eq "NULL"} continue
        set candidate_area [expr {[$candidate getWidth] * [$candidate getHeight]}]
        if {$candidate_area > $area} { lappend sizes [list $candidate_area $name] }
    }
    return [lmap size [lsort -real -index 0 [lsort -index 1 $sizes]] { lindex $size 1 }]
}

# REPEATERS
# A buffer for the loads of a net that lie further from its driver than half
# the furthest one, placed a quarter of the way from the driver to their
# centre, so that the driver keeps the near loads and a short wire and the
# buffer drives the long one. Returns the buffer's name.
set repeater_cell BUFx4f_ASAP7_75t_R
set repeaters [dict create]

proc inst_centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc insert_repeater {net driver} {
    lassign [inst_centre $driver] driver_x driver_y
    set loads {}
    set furthest 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        lassign [inst_centre [sta::sta_to_db_inst [$pin instance]]] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set furthest [expr {max($furthest, $distance)}]
        lappend loads [list $distance $pin $x $y]
    }
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        lassign $load distance pin x y
        if {$distance <= $furthest / 2.0} continue
        lappend far $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    if {[llength $far] == 0} { error "eco_closure: [get_full_name $net] has no far load for a repeater" }
    set x [expr {$driver_x + 0.25 * ($sum_x / [llength $far] - $driver_x)}]
    set y [expr {$driver_y + 0.25 * ($sum_y / [llength $far] - $driver_y)}]
    # insert_buffer appends a number to the names it is given.
    set stem eco_closure_repeater_[expr {[dict size $::repeaters] + 1}]
    set made [insert_buffer -buffer_cell $::repeater_cell -load_pins $far -location [list $x $y] -buffer_name $stem -net_name ${stem}_net]
    if {$made eq {}} { error "eco_closure: insert_buffer made no $stem" }
    set name [[sta::sta_to_db_inst $made] getName]
    dict set ::repeaters $name [format "%s at %.2f %.2f um takes %d of %d loads (%s), the furthest %.1f um from the driver" \
        $::repeater_cell $x $y [llength $far] [llength $loads] [join [lmap pin $far { get_full_name $pin }] {, }] $furthest]
    return $name
}

proc report_slack {label} {
    foreach mode $::modes {
        load_mode $mode
        utl::info FLW 961 [format "eco_closure: %s, %s: worst setup %.1f ps, worst hold %.1f ps" $label $mode \
            [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    }
}

# Pins over their margin in either mode, each logged.
proc scan_modes {label} {
    set found {}
    foreach mode $::modes {
        load_mode $mode
        foreach row [design_over_margin] {
            lassign $row pin limit slew
            utl::info FLW 962 "eco_closure: $label, $mode: $pin at $slew ps against $limit (margin $::slew_margin%)"
            lappend found [list $mode {*}$row]
        }
    }
    return $found
}

# HOLD
# The worst hold slack over both modes, in ps.
proc worst_hold {} {
    set worst Inf
    foreach mode $::modes {
        load_mode $mode
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
    }
    return $worst
}

# FIRST LOOK
report_slack "as read"
set found [scan_modes "as read"]
set hold_margin $::env(ECO_HOLD_MARGIN)

if {[llength $found] == 0 && [worst_hold] >= $hold_margin} {
    file copy $::env(ECO_ODB) $result_odb
    file copy $::env(ECO_SDC) $result_sdc
    utl::info FLW 960 "eco_closure: no pin over its slew margin of $slew_margin% and hold met by $hold_margin ps, nothing changed; [file tail $result_odb] is a copy of $::env(ECO_ODB)"
    exit
}

# ROUNDS
# The detailed router also reroutes nets next to the changed ones and can
# push one of them past its margin. Each round therefore ends with a fresh
# extraction, and the next round upsizes whatever that shows over its margin.
source $::env(FASTROUTE_TCL)
eco_global_route_hook PRE
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_closure_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
set route_log $::env(OBJECTS_DIR)/eco_closure_route.log
set spef $::env(OBJECTS_DIR)/eco_closure.spef
set resized {}
set rounds 3

for {set round 1} {$round <= $rounds} {incr round} {
    set rounds_run $round

    # UPSIZING
    # Fillers go first and the incremental global router starts before the
    # first swap, so that it sees every changed net.
    remove_fillers
    global_route -start_incremental
    set changed {}
    # A net given a repeater keeps its extracted parasitics, which still
    # hold the whole wire, until the round's extraction, so it is judged
    # again only in the next round.
    set repeated {}
    for {set pass 1} {$pass <= 3} {incr pass} {
        set changes 0
        foreach mode $modes {
            load_mode $mode
            foreach row [design_over_margin] {
                set net [net_of [lindex $row 0]]
                set net_name [get_full_name $net]
                if {[dict exists $repeated $net_name]} continue
                set before [net_worst $net]
                if {[lindex $before 0] <= 0} continue
                set inst [driver_of $net]
                set inst_name [$inst getName]
                set old_master [$inst getMaster]
                set fixed 0
                foreach size [larger_masters $old_master] {
                    replace_cell $inst_name $size
                    set after [net_worst $net]
                    if {[lindex $after 0] <= 0} {
                        set fixed 1
                        break
                    }
                }
                if {!$fixed} {
                    # No size of the driver serves (a scan flop of one size,
                    # say, whose net a top-level ECO lengthened): a repeater
                    # takes the far loads.
                    replace_cell $inst_name [$old_master getName]
                    set repeater [insert_repeater $net $inst]
                    dict set changed $repeater 1
                    dict set repeated $net_name 1
                    utl::info FLW 971 [format "eco_closure: round %d, %s on %s: no size of %s brings it within its margin (%s at %.1f ps), %s" \
                        $round $inst_name $net_name [$old_master getName] [lindex $before 1] [lindex $before 3] [dict get $::repeaters $repeater]]
                    incr changes
                    continue
                }
                if {![dict exists $resized $inst_name]} {
                    dict set resized $inst_name [dict create net $net_name old [$old_master getName] before [lindex $before 3]]
                }
                dict set resized $inst_name new $size
                dict set resized $inst_name estimate [lindex $after 3]
                dict set changed $inst_name 1
                utl::info FLW 963 [format "eco_closure: round %d, %s %s -> %s, %s worst slew %.1f -> %.1f ps (%s)" \
                    $round $inst_name [$old_master getName] $size $net_name [lindex $before 3] [lindex $after 3] $mode]
                incr changes
            }
        }
        if {$changes == 0} break
    }
    if {$changes > 0} { error "eco_closure: pins still over their slew margin after three passes of upsizing" }
    report_slack "round $round, upsized"

    # HOLD REPAIR
    # The flow repairs hold on estimated wires, and the extraction can leave
    # a few paths short (run 028: -6.7 ps at FF). Hold buffers go in on the
    # extracted wires, in each mode, and are routed with the resized cells.
    if {[worst_hold] < $hold_margin} {
        set before [dict create]
        foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
        foreach mode $modes {
            load_mode $mode
            repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
        }
        set added 0
        foreach inst [$block getInsts] {
            if {[dict exists $before [$inst getName]]} continue
            dict set changed [$inst getName] 1
            incr added
        }
        utl::info FLW 970 "eco_closure: round $round, $added hold buffers added"
        report_slack "round $round, hold repaired"
    }

    # LEGALISATION
    # Only the resized cells may move: every other placed cell is locked
    # around the placer and unlocked again after it.
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set placement_errors [check_placement -verbose]
    if {$placement_errors > 0} { error "eco_closure: $placement_errors placement violations after legalisation" }

    # ROUTING
    set changed_nets {}
    dict for {inst_name flag} $changed {
        foreach iterm [[$block findInst $inst_name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set changed_nets [$net getName] $net
        }
    }
    dict for {net_name net} $changed_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    utl::info FLW 964 "eco_closure: round $round, [dict size $changed_nets] nets routed again: [lsort [dict keys $changed_nets]]"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_closure.rpt
    eco_post_global_route

    # The router can stop with DRT-1231 on a pin that has lost its access
    # point, on a net that was not touched. That net's wires are destroyed and
    # the route is run again.
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        utl::teeFileBegin $route_log
        set failed [catch { detailed_route {*}$route_args } message]
        utl::teeFileEnd
        if {!$failed} break
        if {$message ne "DRT-1231" || $attempt == 3} { error $message }
        set log [open $route_log]
        set text [read $log]
        close $log
        set stranded {}
        foreach line [split $text \n] {
            if {![string match {*DRT-1231*} $line]} continue
            foreach word [regexp -all -inline {[^\s(),]+/[^\s(),]+} $line] {
                set iterm [$block findITerm $word]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set stranded [[$iterm getNet] getName] [$iterm getNet] }
            }
        }
        if {[dict size $stranded] == 0} { error "eco_closure: DRT-1231 names no pin on a net, see $route_log" }
        dict for {net_name net} $stranded {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        utl::warn FLW 965 "eco_closure: DRT-1231, wires of [dict keys $stranded] destroyed, routing again"
    }
    set markers [drt::detailed_route_num_drvs]
    if {$markers > 0} { error "eco_closure: $markers routing violations remain, see $::env(REPORTS_DIR)/eco_closure_drc.rpt" }
    if {![design_is_routed]} { error "eco_closure: unrouted nets remain" }

    # FILL AND SUPPLY
    filler_placement $::env(FILL_CELLS)
    set placement_errors [check_placement -verbose]
    if {$placement_errors > 0} { error "eco_closure: $placement_errors placement violations after fill" }
    global_connect

    # EXTRACTION
    # The database is written first, because extraction drops the router's
    # patches. A later round's router puts them back.
    write_db $result_odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    report_slack "round $round, extracted"
    set remaining [scan_modes "round $round, extracted"]
    if {[llength $remaining] == 0 && [worst_hold] >= 0} break
}

# RESULT
foreach mode $modes {
    load_mode $mode
    dict for {inst_name change} $resized {
        dict set resized $inst_name extracted_$mode [lindex [net_worst [get_nets [dict get $change net]]] 3]
    }
}
dict for {inst_name change} $resized {
    utl::info FLW 967 [format "eco_closure: %s %s -> %s on %s, worst slew %.1f ps before, %.1f estimated, %.1f func and %.1f shift extracted" \
        $inst_name [dict get $change old] [dict get $change new] [dict get $change net] [dict get $change before] \
        [dict get $change estimate] [dict get $change extracted_func] [dict get $change extracted_shift]]
}
set over_limit {}
foreach row $remaining {
    lassign $row mode pin limit slew
    if {$slew > $limit} { lappend over_limit "$pin $slew ps ($mode)" }
}
if {[llength $over_limit] > 0} {
    file delete $result_odb
    error "eco_closure: over the slew limit after $rounds rounds: [join $over_limit {, }]"
}
set final_hold [worst_hold]
if {$final_hold < 0} {
    file delete $result_odb
    error "eco_closure: hold misses by [format %.1f [expr {-$final_hold}]] ps after $rounds_run rounds"
}
if {[llength $remaining] > 0} {
    utl::warn FLW 966 "eco_closure: [llength $remaining] pins within their limits but over the margin after $rounds rounds"
}
file copy $::env(ECO_SDC) $result_sdc
utl::info FLW 968 "eco_closure: [dict size $resized] cells resized and [dict size $repeaters] repeaters added in $rounds_run rounds, [file tail $result_odb] written"
