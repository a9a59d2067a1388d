# ROUTED TOP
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

# Every cell with signal pins must have a timing view at this corner, or
# the model would lose its arcs without a word.
set missing {}
foreach master [lsort -unique [lmap instance [[ord::get_db_block] getInsts] { [$instance getMaster] getName }]] {
    set signal_pins 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { incr signal_pins }
    }
    if {$signal_pins > 0 && [sta::find_liberty_cell $master] eq "NULL"} { lappend missing $master }
}
if {[llength $missing]} { error "views: no Liberty at $::env(CORNER) for [join $missing {, }]" }

# CONSTRAINTS
# As for the slice: one view serves both modes, and write_timing_model would
# add a port's driving cell into every arc, so set_driving_cell and the case
# analysis are left out.
set sdc_in [open $::env(MRL_SDC)]
set view_sdc $::env(VIEWS_DIR)/mrl_top_views_$::env(CORNER).sdc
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
# The groups of the top's registers are balanced so that their port
# registers arrive with the slices' registers, and the port budgets count
# from the port registers' mean arrival. A port register is one whose data
# pin is in the fanout of a request or register-port input, or whose output
# is in the fanin of a request, result or register-port output. Clock gates
# and the slices are left out. The mean over all of the top's registers,
# from which the flow's constraints count, is written beside it.
set port_cells {}
foreach pin [get_fanout -from [get_ports {req_valid req_src* req_grp* req_iif* req_tag* reg_req reg_write reg_addr* reg_wdata*}] \
        -flat -endpoints_only] {
    if {[string first / [get_full_name $pin]] >= 0} { dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1 }
}
foreach pin [get_fanin -to [get_ports {req_ready res_valid res_data* reg_ack reg_rdata*}] -flat] {
    if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} continue
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}

set insertion_file [open $::env(VIEWS_DIR)/mrl_top_clock_$::env(CORNER).txt w]
puts $insertion_file "# Written by flow/mrl_top/views.tcl from [file tail $::env(VIEWS_ODB)] and its SPEF."
foreach clock {clk reg_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]] || ![dict exists $port_cells [get_full_name $cell]]} continue
        lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    if {[llength $arrivals] == 0} { error "views: no port registers on $clock" }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
    if {$mean <= 0} { error "views: no propagated clock arrival at the port registers of $clock" }
    set all_mean [mean_clock_arrival $clock]
    puts $insertion_file [format "%s mean_port_register_arrival_ps %.1f" $clock $mean]
    puts $insertion_file [format "%s port_registers %d" $clock [llength $arrivals]]
    puts $insertion_file [format "%s earliest_port_register_ps %.1f" $clock [lindex $arrivals 0]]
    puts $insertion_file [format "%s latest_port_register_ps %.1f" $clock [lindex $arrivals end]]
    puts $insertion_file [format "%s mean_register_arrival_ps %.1f" $clock $all_mean]
    utl::info FLW 952 [format "views: %s at %s, %d port registers at %.1f ps (%.1f to %.1f), all registers %.1f ps" \
        $clock $::env(CORNER) [llength $arrivals] $mean [lindex $arrivals 0] [lindex $arrivals end] $all_mean]
}
close $insertion_file

# VIEWS
set library mrl_top_$::env(CORNER)
write_timing_model -library_name $library $::env(VIEWS_DIR)/$library.lib
set lib_file [open $::env(VIEWS_DIR)/$library.lib]
set text [read $lib_file]
close $lib_file
set tree_paths [regexp -all {timing_type : (?:min|max)_clock_tree_path;} $text]
if {$tree_paths < 4} { error "views: $library.lib has $tree_paths clock tree paths, where clk and reg_clk need two each" }
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/mrl_top.lef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
utl::info FLW 950 "views: [file tail $::env(VIEWS_ODB)], [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um, $library.lib with $tree_paths clock tree paths, mrl_top.lef"
