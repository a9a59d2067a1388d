# ROUTED SLICE
foreach name {VIEWS_ODB VIEWS_SPEF VIEWS_DIR MRL_SDC CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq {}} { error "views: $name is not set" }
}
foreach name {VIEWS_ODB VIEWS_SPEF} {
    if {![file exists $::env($name)]} { error "views: no file $::env($name)" }
}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne {}} {
    error "views: CORNERS is set, and a view must be written with one corner loaded"
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
file mkdir $::env(VIEWS_DIR)

# CONSTRAINTS
# write_timing_model adds a port's driving cell into every arc, and one view
# serves both of the top's modes, so set_driving_cell and the case analysis
# are left out.
set sdc_in [open $::env(MRL_SDC)]
set view_sdc $::env(VIEWS_DIR)/mrl_slice_views_$::env(CORNER).sdc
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
if {$dropped == 0} { error "views: no set_driving_cell or set_case_analysis found in $::env(MRL_SDC)" }
set ::env(MODE) func
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(VIEWS_SPEF)
report_worst_slack -max
report_worst_slack -min

# CLOCK INSERTION
# The mean clock arrival of the slice's registers from its clock pin, midway
# between early and late, which the top's tree balances against.
set insertion [mean_clock_arrival clk]
if {$insertion <= 0} { error "views: no propagated clock arrival at the slice's registers" }

# The spread of the tree: every register and SRAM clock pin, late arrivals.
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
}
foreach instance [get_cells *] {
    if {[string match fakeram* [get_property $instance ref_name]]} {
        lappend arrivals [get_property [get_pins -of_objects $instance -filter "name == clk"] arrival_max_rise]
    }
}
set arrivals [lsort -real $arrivals]
set sink_mean [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]

set insertion_file [open $::env(VIEWS_DIR)/mrl_slice_clock_$::env(CORNER).txt w]
puts $insertion_file "# Written by flow/mrl_slice/views.tcl from [file tail $::env(VIEWS_ODB)] and its SPEF."
puts $insertion_file [format "mean_register_arrival_ps %.1f" $insertion]
puts $insertion_file [format "sinks %d" [llength $arrivals]]
puts $insertion_file [format "earliest_sink_ps %.1f" [lindex $arrivals 0]]
puts $insertion_file [format "mean_sink_ps %.1f" $sink_mean]
puts $insertion_file [format "latest_sink_ps %.1f" [lindex $arrivals end]]
close $insertion_file
utl::info FLW 951 [format "views: clock at %s, mean register %.1f ps, sinks %.1f / %.1f / %.1f ps (earliest, mean, latest)" \
    $::env(CORNER) $insertion [lindex $arrivals 0] $sink_mean [lindex $arrivals end]]

# VIEWS
# The clock tree paths stay in the view: the top balances its tree against
# this insertion delay.
set library mrl_slice_$::env(CORNER)
write_timing_model -library_name $library $::env(VIEWS_DIR)/$library.lib
set lib_file [open $::env(VIEWS_DIR)/$library.lib]
set text [read $lib_file]
close $lib_file
set tree_paths [regexp -all {timing_type : (?:min|max)_clock_tree_path;} $text]
if {$tree_paths == 0} { error "views: $library.lib has no clock tree path" }
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/mrl_slice.lef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
utl::info FLW 950 "views: [file tail $::env(VIEWS_ODB)], [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um, $library.lib with $tree_paths clock tree paths, mrl_slice.lef"
