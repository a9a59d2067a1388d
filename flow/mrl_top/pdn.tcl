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
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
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
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $slice_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
