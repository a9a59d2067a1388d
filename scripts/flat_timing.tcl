source [file join [file dirname [file normalize [info script]]] check_items.tcl]
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set mode $::env(MODE)
set corner [string tolower $::env(CORNER)]
set report_path $::env(FLAT_REPORT)
set path_count 20
if {[info exists ::env(FLAT_PATHS)]} { set path_count $::env(FLAT_PATHS) }
set pending_path {}
if {[info exists ::env(PENDING)]} { set pending_path $::env(PENDING) }

proc slack_ps {value} {
    return [format "%.1f" [sta::time_sta_ui $value]]
}

# One line per endpoint, worst first, for the printed summary.
proc worst_endpoints {side count} {
    set lines {}
    foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend lines [format "%8.1f  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    return $lines
}

if {[catch {
    set check_pending [read_pending $pending_path {^flat_timing_}]
    set loaded [flat_design_load $corner]

    # CONSTRAINTS
    set ::MODE $mode
    if {[dict get $loaded propagated]} { set ::clock_tree_built 1 }
    read_sdc [file join $::env(MRL_ROOT) constraints mrl_top.sdc]
    if {[dict get $loaded propagated]} { set_propagated_clock [all_clocks] }

    # FIGURES
    set figures {}
    foreach {check side} {setup max hold min} {
        set wns [sta::worst_slack_cmd $side]
        set tns [sta::total_negative_slack_cmd $side]
        set violations [sta::endpoint_violation_count $side]
        if {$wns > 1.0} { error "no $check path was found" }
        dict set figures $check [list [slack_ps $wns] [slack_ps $tns] $violations]
    }

    # REPORT
    sta::redirect_file_begin $report_path
    puts "flat timing of mrl_top, mode $mode, corner [string toupper $corner]"
    puts [dict get $loaded summary]
    foreach check {setup hold} {
        lassign [dict get $figures $check] wns tns violations
        puts "$check: WNS $wns ps, TNS $tns ps, $violations violating endpoints"
    }
    puts "\nWORST SETUP ENDPOINTS"
    puts [join [worst_endpoints max $path_count] "\n"]
    puts "\nWORST HOLD ENDPOINTS"
    puts [join [worst_endpoints min $path_count] "\n"]
    puts "\nWORST SETUP PATH"
    report_checks -path_delay max -fields {slew cap fanout} -digits 1
    puts "\nWORST HOLD PATH"
    report_checks -path_delay min -fields {slew cap fanout} -digits 1
    sta::redirect_file_end

    # JUDGMENT
    puts [dict get $loaded summary]
    foreach check {setup hold} {
        lassign [dict get $figures $check] wns tns violations
        set key flat_timing_${check}_${mode}_$corner
        check_item $key [expr {$wns >= 0}] \
            "WNS $wns ps, TNS $tns ps, $violations violating endpoints ([dict get $loaded source]; paths in $report_path)"
        foreach line [lrange [worst_endpoints [expr {$check eq "setup" ? "max" : "min"}] 3] 0 2] { puts "    $line" }
    }
} message]} {
    foreach check {setup hold} {
        check_item flat_timing_${check}_${mode}_$corner 0 "could not complete: $message"
    }
}
check_finish flat_timing {^flat_timing_(setup|hold)_(func|shift)_(ss|ff)$}
