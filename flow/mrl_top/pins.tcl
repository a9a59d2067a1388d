# PIN GROUPS
# West edge, north to south: register port, request, reset and test. The
# request group is centred on the row channel, from where the dispatch
# register feeds both rows. The result and scan outputs are centred on the
# east edge, beside the merge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
        }
        if {[llength $matched] == 0} { error "pins: no port matches $pattern" }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

set register_group [port_names {reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}]
set request_group [port_names {req_valid req_ready req_src* req_grp* req_iif* req_tag*}]
set test_group [port_names {rst_n test_mode scan_en scan_in*}]
set east_group [port_names {res_valid res_data* scan_out*}]

set placed [concat $register_group $request_group $test_group $east_group clk]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { error "pins: port [$bterm getName] has no group" }
}

# EDGE SLOTS
# Slots alternate between M4 and M6 at 0.576 um, which is on both layers'
# track grids.
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set middle [expr {($die_top + $die_bottom) / 2.0}]
set pitch 0.576

proc put_edge_pins {names x first pitch} {
    set index 0
    foreach name $names {
        set y [expr {$first - $index * $pitch}]
        if {$index % 2 == 0} {
            set y [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]
            place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
        } else {
            set y [expr {round(($y - 0.016) / 0.064) * 0.064 + 0.016}]
            place_pin -pin_name $name -layer M6 -location [list $x $y] -pin_size {0.256 0.032} -force_to_die_boundary
        }
        incr index
    }
}

set west [concat $register_group $request_group $test_group]
set request_first [expr {$middle + ([llength $request_group] - 1) * $pitch / 2.0}]
set west_first [expr {$request_first + [llength $register_group] * $pitch}]
set west_last [expr {$west_first - ([llength $west] - 1) * $pitch}]
if {$west_first > $die_top - 2.0 || $west_last < $die_bottom + 2.0} {
    error "pins: [llength $west] west pins do not fit on the edge"
}
put_edge_pins $west $die_left $west_first $pitch
put_edge_pins $east_group $die_right [expr {$middle + ([llength $east_group] - 1) * $pitch / 2.0}] $pitch

# CLOCK PIN
# clk enters on the south edge on M5, in the middle of the west strip.
set clock_x [expr {[[$block getCoreArea] xMin] / double($dbu) + $::env(TOP_WEST_STRIP) / 2.0}]
set clock_x [expr {round(($clock_x - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_bottom] -pin_size {0.024 0.192} -force_to_die_boundary
utl::info FLW 951 "pins: [llength $west] west, [llength $east_group] east, clk at x = $clock_x um on the south edge"
