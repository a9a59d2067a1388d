# SLICE DATABASE
foreach name {ABSTRACT_ODB SLICE_SDC CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq {}} { error "slice_abstract: $name is not set" }
}
if {![file exists $::env(ABSTRACT_ODB)]} { error "slice_abstract: no database $::env(ABSTRACT_ODB)" }
set stage [file rootname [file tail $::env(ABSTRACT_ODB)]]
if {![regexp {^[23]_} $stage]} {
    error "slice_abstract: $stage is past placement, whose views need the slice's propagated clock"
}
if {[string match 2_* $stage]} {
    utl::warn FLW 940 "slice_abstract: no placed slice, the views come from $stage"
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)

# CONSTRAINTS
# The slice's constraints are read without set_driving_cell, which
# write_timing_model would add into every arc of the view, and without their
# case analysis on the test controls, so that one view serves both of the
# top's modes and keeps the scan arcs.
set sdc_in [open $::env(SLICE_SDC)]
set view_sdc $::env(RESULTS_DIR)/mrl_slice_views.sdc
set sdc_out [open $view_sdc w]
set dropped 0
while {[gets $sdc_in line] >= 0} {
    if {[regexp {^\s*(set_driving_cell|set_case_analysis)\s} $line]} {
        incr dropped
        continue
    }
    puts $sdc_out $line
}
close $sdc_in
close $sdc_out
utl::info FLW 941 "slice_abstract: $dropped set_driving_cell and set_case_analysis lines left out of $view_sdc"
set ::env(MODE) func
read_sdc $view_sdc

# PARASITICS
if {[string match 3_* $stage]} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# VIEWS
# One corner is loaded in this session, so the view holds that corner's
# clock-to-output alone.
set_clock_latency -source 0 [all_clocks]
set library mrl_slice_$::env(CORNER)
write_timing_model -library_name $library $::env(RESULTS_DIR)/$library.lib

# CLOCK TREE PATHS
# Before the slice's clock tree its clock pin's tree paths are the delay of
# unbuffered clock gates (over 400 ps at SS), and OpenSTA takes that off
# every output arc while the top's clock is ideal. The paths are dropped, so
# the view counts from an ideal clock as the slice's own placement timing
# does.
set lib_file [open $::env(RESULTS_DIR)/$library.lib]
set text [read $lib_file]
close $lib_file
set removed 0
while {[regexp -indices {timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : (?:min|max)_clock_tree_path;} $text group]} {
    set start [lindex $group 0]
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        set char [string index $text $index]
        if {$char eq "\{"} { incr depth }
        if {$char eq "\}"} { incr depth -1 }
        if {$depth == 0} break
    }
    set text [string replace $text $start $index]
    incr removed
}
if {$removed == 0} { utl::warn FLW 943 "slice_abstract: no clock tree paths in $library.lib" }
set lib_file [open $::env(RESULTS_DIR)/$library.lib w]
puts -nonewline $lib_file $text
close $lib_file
utl::info FLW 944 "slice_abstract: $removed clock tree paths dropped from $library.lib"
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/mrl_slice.lef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
utl::info FLW 942 "slice_abstract: $stage, [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um, $library.lib and mrl_slice.lef"
