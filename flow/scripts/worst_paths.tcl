# WORST PATHS
# One line per endpoint: slack, logic depth (cells after the launching
# register or port), startpoint and endpoint.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_STAGE).odb $::env(PATHS_STAGE).sdc
if {[string match 5_* $::env(PATHS_STAGE)]} {
    source $::env(FASTROUTE_TCL)
    global_route -allow_congestion
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc report_worst {title args} {
    set paths [find_timing_paths -path_delay max -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 -sort_by_slack {*}$args]
    puts "\n$title"
    puts [format "%9s %6s  %s" slack depth "startpoint -> endpoint"]
    foreach path $paths {
        set depth 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} { incr depth }
        }
        set start [get_property $path startpoint]
        if {![get_property $start is_port]} { incr depth -1 }
        puts [format "%9.1f %6d  %s -> %s" [get_property $path slack] $depth [get_full_name $start] [get_full_name [get_property $path endpoint]]]
    }
}

report_worst "ALL ENDPOINTS"
report_worst "REGISTER TO REGISTER" -from [all_registers] -to [all_registers]
report_worst "INPUTS TO REGISTERS" -from [all_inputs] -to [all_registers]
report_worst "REGISTERS TO OUTPUTS" -from [all_registers] -to [all_outputs]
