# SETTINGS
# Arguments are key=value: sdc, mode, corner, out, basis, and latency.CLOCK
# in ps for every clock whose ports count from the registers' mean arrival.
set settings [dict create]
set latencies [dict create]
foreach word $argv {
    if {![regexp {^([A-Za-z_]+)(?:\.(\S+))?=(.*)$} $word -> key clock value]} {
        error "handoff_sdc: cannot read the argument '$word'"
    }
    if {$key eq "latency"} {
        if {$clock eq {}} { error "handoff_sdc: latency needs a clock, as latency.clk=PS" }
        if {![string is double -strict $value] || $value <= 0} {
            error "handoff_sdc: latency of $clock is '$value', not a time in ps"
        }
        dict set latencies $clock $value
    } else {
        dict set settings $key $value
    }
}
foreach key {sdc mode corner out basis} {
    if {![dict exists $settings $key] || [dict get $settings $key] eq {}} { error "handoff_sdc: $key is not given" }
}
set source_sdc [file normalize [dict get $settings sdc]]
if {![file readable $source_sdc]} { error "handoff_sdc: no file $source_sdc" }

# SOURCE COMMENTS
# Each run of comment lines in the source is kept with its line numbers, so
# that a command can be written below the comments that stand above it.
set comment_file [open $source_sdc]
set source_lines [split [read $comment_file] "\n"]
close $comment_file
set blocks {}
set block_lines {}
set number 0
foreach text $source_lines {
    incr number
    if {[regexp {^\s*#(.*)$} $text -> body]} {
        if {![llength $block_lines]} { set block_start $number }
        lappend block_lines "#$body"
        continue
    }
    if {[llength $block_lines]} {
        set header [regexp {^#\s+[A-Z0-9][A-Z0-9 ',/()-]*$} [lindex $block_lines 0]]
        lappend blocks [list $block_start [expr {$number - 1}] $header $block_lines]
        set block_lines {}
    }
}
set written_blocks {}

# RECORDER
# The source is evaluated with its object queries and constraint commands
# replaced by procs that write the command out with every variable and
# expression in it already evaluated.
set output {}
set virtual_clocks [dict create]
set used_latencies {}

proc query {command args} { return [list \u0001query $command $args] }
foreach command {get_ports get_pins get_cells get_nets get_lib_cells get_clocks all_inputs all_outputs} {
    interp alias {} $command {} query $command
}

proc word {value} {
    if {[string is double -strict $value] || [regexp {^[-A-Za-z0-9_*./:]+$} $value]} { return $value }
    if {[info complete $value] && ![string match {*\\*} $value]} { return "{$value}" }
    error "handoff_sdc: cannot write '$value' as one word"
}

# A clock with a virtual copy is named together with it wherever the source
# names clocks, so that an exception on the clock covers the ports too.
proc format_argument {value} {
    if {[llength $value] == 3 && [lindex $value 0] eq "\u0001query"} {
        lassign $value -> command patterns
        if {$command eq "get_clocks"} {
            set names {}
            foreach name [join $patterns] {
                if {[string match {*[*?]*} $name]} { error "handoff_sdc: get_clocks $name is a pattern, name the clocks" }
                lappend names $name
                if {[dict exists $::virtual_clocks $name]} { lappend names [dict get $::virtual_clocks $name] }
            }
            set patterns [list $names]
        }
        return "\[$command [join [lmap pattern $patterns { word $pattern }]]\]"
    }
    return [word $value]
}

proc emit {text} { lappend ::output $text }

proc emit_comments {line} {
    set last_header {}
    set last_block {}
    foreach block $::blocks {
        lassign $block start end header
        if {$end >= $line} break
        if {$header} { set last_header $block }
        set last_block $block
    }
    foreach block [list $last_header $last_block] {
        if {$block eq {} || [lindex $block 0] in $::written_blocks} continue
        lappend ::written_blocks [lindex $block 0]
        if {[lindex $block 2]} { emit "" }
        foreach text [lindex $block 3] { emit $text }
    }
}

proc source_comments {} {
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq $::source_sdc} {
            emit_comments [dict get $frame line]
            return
        }
    }
}

proc record {command args} {
    source_comments
    emit [join [concat $command [lmap value $args { format_argument $value }]]]
}

foreach command {set_clock_uncertainty set_timing_derate set_case_analysis set_load
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_input_transition set_max_transition set_max_fanout set_max_capacitance set_disable_timing} {
    interp alias {} $command {} record $command
}

# DRIVERS
# The clock ports are left undriven, so that a clock reaches its pin with the
# edge. The latencies count from the pin, as the views measured them, and a
# driving cell there would put its own delay in front of every register but
# not in front of the virtual clock.
set clock_ports {}
set undriven_note 0

proc set_driving_cell {args} {
    source_comments
    set kept {}
    set dropped 0
    foreach value $args {
        if {[llength $value] == 3 && [lindex $value 0] eq "\u0001query" && [lindex $value 1] eq "get_ports"} {
            set names {}
            foreach pattern [join [lindex $value 2]] {
                if {$pattern in $::clock_ports} {
                    incr dropped
                    continue
                }
                foreach port $::clock_ports {
                    if {[string match $pattern $port]} { error "handoff_sdc: set_driving_cell on $pattern takes in the clock port $port" }
                }
                lappend names $pattern
            }
            if {![llength $names]} { set kept {}; break }
            set value [list \u0001query get_ports [list [join $names " "]]]
        }
        lappend kept $value
    }
    if {$dropped && !$::undriven_note} {
        emit "# The clock ports have no driving cell: their latencies count from the pin."
        set ::undriven_note 1
    }
    if {[llength $kept]} { emit [join [concat set_driving_cell [lmap value $kept { format_argument $value }]]] }
}

# CLOCKS
# Every clock is propagated through its built tree. A clock whose latency is
# given gets a virtual copy at that latency, from which its port budgets
# count in place of the register nearest the mean arrival.
proc create_clock {args} {
    set options [dict create]
    for {set index 0} {$index < [llength $args]} {incr index} {
        set option [lindex $args $index]
        if {$option in {-name -period -waveform -comment}} { dict set options $option [lindex $args [incr index]] }
    }
    if {![dict exists $options -name]} { error "handoff_sdc: create_clock without -name" }
    set name [dict get $options -name]
    foreach value $args {
        if {[llength $value] == 3 && [lindex $value 0] eq "\u0001query" && [lindex $value 1] eq "get_ports"} {
            lappend ::clock_ports {*}[join [lindex $value 2]]
        }
    }
    record create_clock {*}$args
    emit "set_propagated_clock \[get_clocks [word $name]\]"
    if {![dict exists $::latencies $name]} return

    set virtual ${name}_mean
    dict set ::virtual_clocks $name $virtual
    set copy [list -name $virtual]
    foreach option {-period -waveform} {
        if {[dict exists $options $option]} { lappend copy $option [format_argument [dict get $options $option]] }
    }
    set latency [format %.1f [dict get $::latencies $name]]
    emit "# $virtual is $name at $latency ps at [dict get $::settings corner], [dict get $::settings basis]."
    emit "# The port budgets count from it."
    emit "create_clock [join $copy]"
    emit "set_clock_latency $latency \[get_clocks $virtual\]"
}

proc at_mean_arrival {clock} {
    if {![dict exists $::virtual_clocks $clock]} { error "handoff_sdc: no latency given for $clock, whose ports count from its mean arrival" }
    lappend ::used_latencies $clock
    return [list -clock [dict get $::virtual_clocks $clock]]
}

proc mean_clock_arrival {clock {corner {}}} {
    if {![dict exists $::latencies $clock]} { error "handoff_sdc: no latency given for $clock" }
    lappend ::used_latencies $clock
    return [dict get $::latencies $clock]
}

# Only the sign-off's arrival procs may be sourced, and they are the ones above.
rename source tcl_source
proc source {file} {
    if {[file normalize $file] ne "/opt/signoff/sdc.tcl"} { error "handoff_sdc: the SDC sources $file" }
}

proc unknown {args} { error "handoff_sdc: [lindex $args 0] has no rule here" }

# FLATTEN
set ::MODE [dict get $settings mode]
set ::env(MODE) [dict get $settings mode]
set ::clock_tree_built 1
namespace eval ::sdc [list tcl_source $source_sdc]
dict for {clock latency} $latencies {
    if {$clock ni $used_latencies} { error "handoff_sdc: latency of $clock given, but no port counts from its mean arrival" }
}

set out [open [dict get $settings out] w]
puts $out "# Generated by flow/scripts/handoff_sdc.tcl from [dict get $settings sdc], mode [dict get $settings mode], at [dict get $settings corner]."
puts $out "set_units -time ps -capacitance fF"
foreach text $output { puts $out $text }
close $out
