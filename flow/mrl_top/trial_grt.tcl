# TRIAL GLOBAL ROUTE
# A global route of the placed top with ideal clocks, to read congestion in
# the strips and channels and the top's paths with routed wire lengths.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE).odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set congestion_file $::env(REPORTS_DIR)/5_0_trial_grt_$::env(TOP_STAGE)_congestion.rpt
set resistance_aware [expr {[env_var_equals ENABLE_RESISTANCE_AWARE 1] ? "-resistance_aware" : ""}]
global_route -congestion_report_file $congestion_file -allow_congestion -verbose {*}$resistance_aware
estimate_parasitics -global_routing
source [file join [file dirname [info script]] path_groups.tcl]

orfs_write_db $::env(RESULTS_DIR)/5_0_trial_grt_$::env(TOP_STAGE).odb
