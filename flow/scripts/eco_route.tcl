# ECO ROUTING
# Incremental routing of the nets that an ECO stage changed, shared by
# eco_patch.tcl and eco_setup.tcl. The caller has started the incremental
# global router before its first edit.

# Routes again every net in the dict {name net}: their wires go, the global
# router ends its incremental run and the detailed router runs on the whole
# block. The router can stop with DRT-1231 on a pin that has lost its access
# point, on a net that was not touched: that net's wires go and it runs again.
proc eco_route {stage nets} {
    set block [ord::get_db_block]
    dict for {net_name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    utl::info FLW 990 "$stage: [dict size $nets] nets routed again"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$stage.rpt
    eco_post_global_route
    set route_args [list -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt -verbose 1]
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    set route_log $::env(OBJECTS_DIR)/${stage}_route.log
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
        if {[dict size $stranded] == 0} { error "$stage: DRT-1231 names no pin on a net, see $route_log" }
        dict for {net_name net} $stranded {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        utl::warn FLW 991 "$stage: DRT-1231, wires of [dict keys $stranded] destroyed, routing again"
    }
    set markers [drt::detailed_route_num_drvs]
    if {$markers > 0} { error "$stage: $markers routing violations remain, see $::env(REPORTS_DIR)/${stage}_drc.rpt" }
    if {![design_is_routed]} { error "$stage: unrouted nets remain" }
}

# The level's own hooks around an ECO's incremental global route:
# ECO_PRE_GLOBAL_ROUTE_TCL and ECO_POST_GLOBAL_ROUTE_TCL where the level sets
# them, even empty, and its flow's PRE and POST hooks otherwise.
proc eco_global_route_hook {when} {
    if {[info exists ::env(ECO_${when}_GLOBAL_ROUTE_TCL)]} {
        set hook $::env(ECO_${when}_GLOBAL_ROUTE_TCL)
    } elseif {[info exists ::env(${when}_GLOBAL_ROUTE_TCL)]} {
        set hook $::env(${when}_GLOBAL_ROUTE_TCL)
    } else {
        set hook {}
    }
    if {$hook ne {}} { uplevel #0 [list source $hook] }
}

proc eco_post_global_route {} {
    eco_global_route_hook POST
}

# Legalises the cells in the list, with every other placed cell locked.
proc eco_legalise {stage cells} {
    set block [ord::get_db_block]
    set movable [dict create]
    foreach inst $cells { dict set movable [$inst getName] 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $movable [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set placement_errors [check_placement -verbose]
    if {$placement_errors > 0} { error "$stage: $placement_errors placement violations after legalisation" }
}

# Fill, supplies and the result database.
proc eco_finish {stage result_odb} {
    filler_placement $::env(FILL_CELLS)
    set placement_errors [check_placement -verbose]
    if {$placement_errors > 0} { error "$stage: $placement_errors placement violations after fill" }
    global_connect
    write_db $result_odb
}
