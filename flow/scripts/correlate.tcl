# FLOW AGAINST SIGN-OFF TIMING
# Times one routed database in one mode with one set of parasitics, in the
# flow's own session (both corners, the flow's Liberty), and writes the worst
# setup slack at the slow corner and hold slack at the fast one with their
# worst endpoints. Run once for each mode and parasitics source, each in a
# session of its own, to see which of them moves the slack:
#   CORR_ODB    routed database
#   CORR_SPEF   parasitics; CORR_SPEF_FAST, if set, is read for the fast corner
#   CORR_MODE   the constraints' mode (flow, func or shift)
#   CORR_OUT    the summary file
#   CORR_COUNT  endpoints listed (default 10)
#   CORR_THROUGH, if set, a pin pattern: the worst paths through those pins
#               are listed too, one for each pin
foreach name {CORR_ODB CORR_SPEF CORR_MODE CORR_OUT MRL_SDC CORNERS} {
    if {![info exists ::env($name)] || $::env($name) eq {}} { error "correlate: $name is not set" }
}
foreach name {CORR_ODB CORR_SPEF MRL_SDC} {
    if {![file exists $::env($name)]} { error "correlate: no file $::env($name)" }
}
set slow WC
set fast BC
foreach corner [list $slow $fast] {
    if {$corner ni $::env(CORNERS)} { error "correlate: corner $corner is not among CORNERS ($::env(CORNERS))" }
}
set count 10
if {[info exists ::env(CORR_COUNT)]} { set count $::env(CORR_COUNT) }
set fast_spef $::env(CORR_SPEF)
if {[info exists ::env(CORR_SPEF_FAST)] && $::env(CORR_SPEF_FAST) ne {}} { set fast_spef $::env(CORR_SPEF_FAST) }

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CORR_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
# Each corner reads its parasitics by name: read once without a corner, the
# fast corner's hold read 6 ps off in the stock final report.
read_spef -corner $slow $::env(CORR_SPEF)
read_spef -corner $fast $fast_spef
set ::clock_tree_built 1
set ::MODE $::env(CORR_MODE)
read_sdc $::env(MRL_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(CORR_OUT) w]
puts $out "odb\t$::env(CORR_ODB)"
puts $out "spef\t$::env(CORR_SPEF)\t$fast_spef"
puts $out "mode\t$::env(CORR_MODE)"
foreach {kind corner} [list max $slow min $fast] {
    set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "correlate: no $kind paths at $corner" }
    set worst [get_property [lindex $paths 0] slack]
    puts $out [format "worst\t%s\t%s\t%.1f" $kind $corner $worst]
    foreach path $paths {
        puts $out [format "path\t%s\t%s\t%.1f\t%s\t%s" $kind $corner [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
if {[info exists ::env(CORR_THROUGH)] && $::env(CORR_THROUGH) ne {}} {
    set pins [get_pins $::env(CORR_THROUGH)]
    if {![llength $pins]} { error "correlate: no pin matches $::env(CORR_THROUGH)" }
    foreach pin $pins {
        foreach {kind corner} [list max $slow min $fast] {
            set path [find_timing_paths -path_delay $kind -corner $corner -through $pin -group_path_count 1]
            if {![llength $path]} { error "correlate: no $kind path through [get_full_name $pin]" }
            set arrival [get_property [lindex [get_property $path points] end] arrival]
            set slack [get_property $path slack]
            set required [expr {$kind eq "max" ? $arrival + $slack : $arrival - $slack}]
            puts $out [format "through\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%s\t%s" $kind $corner [get_full_name $pin] $slack \
                $arrival $required [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $out
utl::info FLW 995 "correlate: $::env(CORR_MODE) on [file tail $::env(CORR_SPEF)] written to $::env(CORR_OUT)"
