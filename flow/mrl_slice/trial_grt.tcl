# TRIAL GLOBAL ROUTE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set congestion_file $::env(REPORTS_DIR)/5_0_trial_grt_congestion.rpt
global_route -congestion_report_file $congestion_file -allow_congestion -verbose
estimate_parasitics -global_routing

# OVERFLOW AT THE PIN EDGES
# Congested global-route cells from the report, counted where they lie within
# 3 um of an SRAM pin edge. The router writes no report when nothing overflows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    lappend edges [list [expr {$x / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set near_edges 0
set total 0
if {[file exists $congestion_file]} {
    set report [open $congestion_file]
    while {[gets $report line] >= 0} {
        if {![regexp {bbox\s*=\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} continue
        incr total
        foreach edge $edges {
            lassign $edge x bottom top
            if {$x2 >= $x - 3 && $x1 <= $x + 3 && $y2 >= $bottom && $y1 <= $top} {
                incr near_edges
                break
            }
        }
    }
    close $report
}
utl::info FLW 930 "trial_grt: $total congested cells, $near_edges of them within 3 um of an SRAM pin edge"

# TIMING
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_0_trial_grt.odb
