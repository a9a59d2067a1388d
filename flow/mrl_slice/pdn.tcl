# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows, M5 and M6 straps form the mesh, and the M6 straps
# are the slice's supply pins for the top.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 2.7 um. At 5.4 um the rows of the pin channel between
# columns E and F reached their only pair through up to 5 um of M1 and M2
# rail, and the clock and hold buffers there dropped 1.04% on VSS against
# 0.05% elsewhere (run 027).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
# The M6 pairs are centred on the core's height, so that the rows at both
# edges lie within 1.5 um of a strap. With the first pair 0.5 um from the
# bottom, the top rows of the 198 um core were 2.9 um from the last pair, and
# an SRAM's clock buffer at the top of a pin channel dropped 0.99% on VSS
# (run 026).
set core [[ord::get_db_block] getCoreArea]
set core_height [expr {[$core dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set pair [expr {2 * 0.288 + 0.096}]
set m6_offset [expr {round(($core_height - $pair - floor(($core_height - $pair) / 5.4) * 5.4) / 2.0 / 0.004) * 0.004}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across their full width, and the core
# grid's M5 straps drop onto them. The via arrays keep the LEF's 34 nm cut
# spacing, above the deck's 33 nm for V4 and V5, so no cut pitch is forced.
# The 45 nm trap belongs to V6, above this grid.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $sram_masters} { lappend sram_masters [$master getName] }
}
if {[llength $sram_masters] == 0} { error "pdn: no SRAM macros in the design" }
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
