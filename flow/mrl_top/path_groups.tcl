# TOP PATH GROUPS
# The top's own paths between its strips and the slice array, at the
# parasitics already estimated in the session.
proc registers_of {pattern} {
    set cells {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [get_full_name $cell]]} { lappend cells $cell }
    }
    if {[llength $cells] == 0} { error "path_groups: no registers match $pattern" }
    return $cells
}

proc slice_pins {slices direction} {
    set pins {}
    foreach slice $slices {
        foreach pin [get_pins $slice/*] {
            if {[get_property $pin direction] eq $direction && [get_full_name $pin] ne "$slice/clk"} { lappend pins $pin }
        }
    }
    if {[llength $pins] == 0} { error "path_groups: no $direction pins on $slices" }
    return $pins
}

proc path_group {name delay from to} {
    set ends [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { error "path_groups: no $delay paths in group $name" }
    set worst [[lindex $ends 0] slack]
    set failing 0
    foreach end $ends {
        if {[$end slack] < 0} { incr failing }
    }
    utl::info FLW 960 [format "path group %-28s %s: worst slack %8.1f ps, %d of %d endpoints failing" $name $delay [sta::time_sta_ui $worst] $failing [llength $ends]]
    if {$delay eq "max"} {
        report_checks -path_delay max -from $from -to $to -fields {fanout cap slew} -digits 1
    }
}

set dispatch [registers_of u_dispatch.*]
set merge [registers_of u_merge.*]
set delay_line [registers_of u_delay_line.*]
set write_ack [registers_of write_ack*]
set counters [registers_of u_counters.*]
set core_reset [registers_of u_core_reset_sync.*]
set slices [get_cells u_slice_*]
set column_0_inputs [slice_pins {u_slice_0 u_slice_4} input]
set column_3_outputs [slice_pins {u_slice_3 u_slice_7} output]
set write_acks [get_pins u_slice_*/wr_ack]

foreach delay {max min} {
    path_group "dispatch to column 0" $delay $dispatch $column_0_inputs
    path_group "column 3 to merge" $delay $column_3_outputs $merge
    path_group "wr_ack to west strip" $delay $write_acks $write_ack
    path_group "delay line to east strip" $delay $delay_line $merge
    path_group "delay line stages" $delay $delay_line $delay_line
    path_group "merge to counters" $delay $merge $counters
    path_group "core reset to east strip" $delay $core_reset $merge
    path_group "slice to slice" $delay $slices $slices
}

report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
