source [file join [file dirname [file normalize [info script]]] check_items.tcl]
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set corner [string tolower $::env(CORNER)]
set report_path $::env(FLAT_REPORT)
set insertion_limit 600.0
set skew_limit 100.0
set pending_path {}
if {[info exists ::env(PENDING)]} { set pending_path $::env(PENDING) }

if {[catch {
    set check_pending [read_pending $pending_path {^flat_(insertion|skew|clock_tree)}]
    set loaded [flat_design_load $corner]
    set ::MODE func
    set ::clock_tree_built 1
    read_sdc [file join $::env(MRL_ROOT) constraints mrl_top.sdc]
    set_propagated_clock [all_clocks]

    # SINKS
    # Every register clocked by clk and every SRAM clock pin. Clock gates pass
    # the clock on and are not sinks.
    set sinks {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        dict set sinks [get_full_name $pin] $pin
    }
    foreach instance [get_cells -hierarchical *] {
        if {![string match fakeram* [get_property $instance ref_name]]} continue
        set pin [get_pins -quiet [get_full_name $instance]/clk]
        if {$pin eq ""} { error "SRAM [get_full_name $instance] has no clk pin" }
        dict set sinks [get_full_name $pin] $pin
    }

    # LATENCIES
    set latencies {}
    set sram_count 0
    dict for {name pin} $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival > 1e6} { error "no clock arrival at $name" }
        lappend latencies [list $name $arrival]
        if {[string match */clk $name]} { incr sram_count }
    }
    if {[llength $latencies] == 0} { error "no clock sinks found" }
    set latencies [lsort -real -index 1 $latencies]
    set earliest [lindex $latencies 0]
    set latest [lindex $latencies end]
    set insertion [lindex $latest 1]
    set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]

    # TREES
    # A level has no tree while a sink hangs on the net of its own clock pin.
    set roots [list mrl_top [get_nets clk]]
    foreach slice [get_cells -filter "ref_name == mrl_slice" *] {
        lappend roots [get_full_name $slice] [get_nets [get_full_name $slice]/clk]
    }
    set without_tree {}
    foreach {level net} $roots {
        if {$net eq ""} { error "no clock net at the root of $level" }
        set direct 0
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[dict exists $sinks [get_full_name $pin]]} { incr direct }
        }
        if {$direct} { lappend without_tree "$level ($direct sinks on its clk net)" }
    }

    # REPORT
    sta::redirect_file_begin $report_path
    puts "flat clock insertion of mrl_top from clk, corner [string toupper $corner], late arrivals with the constraints' derates"
    puts [dict get $loaded summary]
    puts "[llength $latencies] sinks, $sram_count of them SRAM clock pins"
    puts [format "insertion %.1f ps at %s" $insertion [lindex $latest 0]]
    puts [format "earliest %.1f ps at %s" [lindex $earliest 1] [lindex $earliest 0]]
    puts [format "skew %.1f ps" $skew]
    if {[llength $without_tree]} { puts "no clock tree in [join $without_tree {, }]" }
    puts "\nLATEST SINKS"
    foreach entry [lrange [lreverse $latencies] 0 19] { puts [format "%9.1f  %s" [lindex $entry 1] [lindex $entry 0]] }
    puts "\nEARLIEST SINKS"
    foreach entry [lrange $latencies 0 19] { puts [format "%9.1f  %s" [lindex $entry 1] [lindex $entry 0]] }
    sta::redirect_file_end

    # JUDGMENT
    puts [dict get $loaded summary]
    set figures [format "[string toupper $corner]: insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f) over %d sinks, %d SRAMs" \
        $insertion $insertion_limit $skew $skew_limit [llength $latencies] $sram_count]
    if {[llength $without_tree]} {
        check_item flat_clock_tree 0 "no clock tree in [join $without_tree {, }]"
        check_item flat_insertion_ps_$corner 0 "not judged without a clock tree; on the clock nets as they are, $figures"
        check_item flat_skew_ps_$corner 0 "not judged without a clock tree"
    } else {
        check_item flat_clock_tree 1 "every level has a clock tree ([dict get $loaded source])"
        check_item flat_insertion_ps_$corner [expr {$insertion <= $insertion_limit}] \
            [format "%s: %.1f ps at %s, limit %.0f ps (%s)" [string toupper $corner] $insertion [lindex $latest 0] $insertion_limit $report_path]
        check_item flat_skew_ps_$corner [expr {$skew <= $skew_limit}] \
            [format "%s: %.1f ps between %s and %s, limit %.0f ps" [string toupper $corner] $skew [lindex $earliest 0] [lindex $latest 0] $skew_limit]
    }
} message]} {
    foreach key [list flat_clock_tree flat_insertion_ps_$corner flat_skew_ps_$corner] {
        check_item $key 0 "could not complete: $message"
    }
}
check_finish flat_clock {^flat_(clock_tree|insertion_ps_[a-z]+|skew_ps_[a-z]+)$}
