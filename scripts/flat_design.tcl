# LIBRARIES
proc flat_design_libraries {corner} {
    set directory [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
    set corner [string toupper $corner]
    set files {}
    foreach threshold {RVT LVT SLVT} {
        foreach {group suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            lappend files [file join $directory asap7sc7p5t_${group}_${threshold}_${corner}_nldm_$suffix]
        }
    }
    # The SRAMs have a typical view only, and the constraints derate it.
    foreach macro {fakeram7_256x32 fakeram7_128x64 fakeram_256x128 fakeram_256x64} {
        lappend files [file join $directory $macro.lib]
    }
    return $files
}

proc require_file {path} {
    if {$path eq "" || ![file isfile $path]} { error "missing file '$path'" }
    return $path
}

proc optional_env {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

# PARASITIC ANNOTATION
# Drivers without a load (unused inputs, the tree's dummy loads) have no
# parasitics to annotate and are left out.
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
        error "could not read the parasitic annotation report"
    }
    set loaded {}
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found } $line] || [string trim $line] eq ""} continue
        set name [string trim $line]
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            error "unparsed line of the annotation report: $line"
        }
        if {$net eq ""} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            lappend loaded $name
        }
    }
    return $loaded
}

# FLAT DESIGN
# Each level's netlist is read, the top is linked with the slice netlist in
# place of its abstract, and each slice copy gets the slice's parasitics
# under its instance path.
proc flat_design_load {corner} {
    foreach library [flat_design_libraries $corner] { read_liberty [require_file $library] }

    set slice_netlist [require_file [optional_env FLAT_SLICE_NETLIST]]
    set top_netlist [require_file [optional_env FLAT_TOP_NETLIST]]
    read_verilog $slice_netlist
    read_verilog $top_netlist
    if {![link_design mrl_top]} { error "mrl_top does not link" }

    set slices [get_cells -filter "ref_name == mrl_slice" *]
    if {[llength $slices] != 8} { error "[llength $slices] mrl_slice instances in the top, expected 8" }
    set unmapped {}
    foreach instance [get_cells -hierarchical *] {
        if {[get_property $instance is_hierarchical]} continue
        if {[get_property $instance liberty_cell] eq ""} { lappend unmapped [get_full_name $instance] }
    }
    if {[llength $unmapped]} { error "[llength $unmapped] instances without a Liberty cell: [lrange $unmapped 0 4]" }

    set slice_spef [optional_env FLAT_SLICE_SPEF]
    set top_spef [optional_env FLAT_TOP_SPEF]
    if {$slice_spef ne "" || $top_spef ne ""} {
        read_spef [require_file $top_spef]
        foreach slice $slices { read_spef -path [get_full_name $slice] [require_file $slice_spef] }
        set unannotated [unannotated_drivers]
        if {[llength $unannotated]} {
            error "[llength $unannotated] loaded drivers without parasitics: [lrange $unannotated 0 4]"
        }
        set parasitics "parasitics $top_spef and 8 x $slice_spef"
    } else {
        set parasitics "no parasitics, so wire delays are zero"
    }

    set propagated [expr {[optional_env FLAT_PROPAGATED] eq "1"}]
    set source "[optional_env FLAT_SOURCE], [expr {$propagated ? "propagated clocks" : "ideal clocks"}]"
    set leaves [sta::network_leaf_instance_count]
    return [dict create propagated $propagated source $source \
        summary "netlists $top_netlist and 8 x $slice_netlist, $leaves leaf instances, $parasitics"]
}
