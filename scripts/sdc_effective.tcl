# EFFECTIVE CONSTRAINTS
# Reads one routed level at SS with its parasitics, one SDC in one mode, and
# writes the constraints as the timer holds them (write_sdc), with the worst
# setup and hold slack and the four worst setup endpoints. Two SDC files
# that write the same constraints on the same layout time it alike: this is
# how the period variable of the 1.1 GHz grade was shown to leave the
# 1.0 GHz constraints unchanged in every mode (run 036).
#   LEVEL  slice or top      ODB, SPEF  the routed database and its parasitics
#   SDC    the SDC file      M          its mode     OUT  the written SDC
#   VIEWS  for the top: the folder of the slice's Liberty views
#   PER    optional: CLK_PERIOD_PS for the SDC
foreach name {LEVEL ODB SPEF SDC M OUT} {
    if {![info exists ::env($name)] || $::env($name) eq {}} { error "sdc_effective: $name is not set" }
}
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [glob $nldm/*_SS_nldm_*.lib* $nldm/fakeram*.lib]
if {$::env(LEVEL) eq "top"} { lappend libs $::env(VIEWS)/mrl_slice_WC.lib }
foreach lib $libs {
    if {[string match *FAKE* $lib] || [string match *DFFHQN*X_* $lib]} continue
    read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::MODE $::env(M)
if {[info exists ::env(PER)] && $::env(PER) ne {}} { set ::CLK_PERIOD_PS $::env(PER) }
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT)
puts "WNS [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]"
foreach path [find_timing_paths -path_delay max -group_path_count 4 -endpoint_path_count 1 -sort_by_slack] {
    puts "PATH [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
}
