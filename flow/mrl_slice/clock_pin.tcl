# CLOCK PIN
# clk enters on the south edge on M5, below the pin channel between two facing
# vector SRAMs that lies nearest the middle of the slice.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set vectors {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend vectors [list [[$inst getBBox] xMin] $inst] }
}
set vectors [lsort -integer -index 0 $vectors]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set best {}
foreach left_entry [lrange $vectors 0 end-1] right_entry [lrange $vectors 1 end] {
    set left [lindex $left_entry 1]
    set right [lindex $right_entry 1]
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} continue
    set centre [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2.0}]
    if {$best eq {} || abs($centre - $middle) < abs($best - $middle)} { set best $centre }
}
if {$best eq {}} { error "clock_pin: no facing vector SRAMs for the clock pin" }
set clock_x [expr {round(($best / $dbu - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {[$die yMin] / double($dbu)}]] -pin_size {0.024 0.192} -force_to_die_boundary
utl::info FLW 904 "clock_pin: clk at x = $clock_x um on the south edge"
