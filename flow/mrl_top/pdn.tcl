# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# In the strips and channels, rails and the M5/M6 straps repeat the slice's
# own grid. The M7 to M9 mesh covers the whole core, slices included, and is
# fed from the bumps on M9.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps run in ground and power pairs 0.3 um apart, one pair over the
# centre line of each slice column. The drop analysis takes a slice's supply
# current at the middle of each of its M6 supply pins, and with straps
# 10.8 um apart regardless of the slices, that current crossed up to 4 um of
# M6 pin to reach an M7 strap. The pair pitch is the column stride divided
# into steps of about 10.8 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_centres {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[lsearch -real $column_centres $centre] < 0} { lappend column_centres $centre }
}
set column_centres [lsort -real $column_centres]
if {[llength $column_centres] < 2} { error "pdn: expected several slice columns, found [llength $column_centres]" }
set stride [expr {([lindex $column_centres end] - [lindex $column_centres 0]) / ([llength $column_centres] - 1)}]
set m7_pitch [expr {$stride / round($stride / 10.8)}]
set m7_width 0.544
set m7_spacing 0.3
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_offset [expr {[lindex $column_centres 0] - ($m7_width + $m7_spacing) / 2.0 - $core_x}]
set m7_offset [expr {$m7_offset - floor($m7_offset / $m7_pitch) * $m7_pitch}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch [format %.3f $m7_pitch] \
    -offset [format %.3f $m7_offset] -starts_with GROUND
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 and V7 cuts and 57 nm between V8 cuts,
# wider than pdngen's default arrays, so the cut pitches are given here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICE GRID
# The slices' supply pins are their M6 straps, joined from the M7 mesh above.
set slice_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $slice_masters} { lappend slice_masters [$master getName] }
}
if {[llength $slice_masters] == 0} { error "pdn: no slices in the design" }
# The core grid keeps 0.5 um from the slices. At 1.0 um, the rows' own halo,
# the M5 straps ended below the last row's upper rail under the north row, and
# that rail, fed only from the strips, dropped 38.4 mV at a clock buffer in
# the middle of the channel (run 022).
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $slice_masters -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
