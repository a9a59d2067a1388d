# PIN ORDER
# Each slot is one height on the west and east edges. A west input and its
# registered east output share a slot, so neighbouring slices join with
# straight wires. Slots run north to south: request, write command, write
# response and slice number, reset, result chain, scan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

proc east_partner {name} {
    if {![regsub {_in(\[|$)} $name {_out\1} partner]} { error "pins: $name has no _in suffix" }
    return $partner
}

set slots {}
foreach pattern {req_valid_in req_src_in* req_grp_in* wr_valid_in wr_addr_in* wr_data_in*} {
    foreach name [port_names $pattern] { lappend slots [list $name [east_partner $name]] }
}
foreach name [concat [port_names wr_ack] [port_names slice_id*]] { lappend slots [list $name {}] }
foreach pattern {rst_in res_hit_in res_rule_in* res_word_in*} {
    foreach name [port_names $pattern] { lappend slots [list $name [east_partner $name]] }
}
lappend slots [list {} res_valid_out]
foreach name [port_names scan_in*] { lappend slots [list $name [east_partner $name]] }
foreach name {scan_en test_mode} { lappend slots [list $name {}] }

set placed {}
foreach slot $slots {
    foreach name $slot {
        if {$name eq {}} continue
        if {[$block findBTerm $name] eq "NULL"} { error "pins: port $name not found" }
        lappend placed $name
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ni $placed && $name ne "clk" && [$bterm getSigType] ni {POWER GROUND}} {
        error "pins: port $name has no slot"
    }
}

# WEST AND EAST EDGES
# Every slot is on M6, 0.384 um apart (six tracks), and the block of slots is
# centred on the edge. The south row of the top mirrors the slice about the x
# axis, and no origin of a mirrored copy puts both M4 and M6 pins on their
# tracks, so the edges use one layer.
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set pitch 0.384
set span [expr {[llength $slots] * $pitch}]
if {$span > $die_top - $die_bottom - 4.0} { error "pins: [llength $slots] slots do not fit on the edge" }
set first [expr {round(($die_top + $die_bottom + $span) / 2.0 / 0.192) * 0.192}]

set index 0
foreach slot $slots {
    lassign $slot west east
    set y [expr {$first - $index * $pitch}]
    set layer M6
    set size {0.256 0.032}
    set y [expr {round(($y - 0.016) / 0.064) * 0.064 + 0.016}]
    if {$west ne {}} {
        place_pin -pin_name $west -layer $layer -location [list $die_left $y] -pin_size $size -force_to_die_boundary
    }
    if {$east ne {}} {
        place_pin -pin_name $east -layer $layer -location [list $die_right $y] -pin_size $size -force_to_die_boundary
    }
    incr index
}
