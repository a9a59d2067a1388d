# PLACED TOP
# TOP_STAGE names the placed database: 3_place, or 3_6_place_repair_timing
# after the optional timing repair.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE).odb 3_place.sdc
estimate_parasitics -placement

# CELLS AND DENSITY
# Standard cells exclude taps; density is their area over the core less the
# slices, and over the strips alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slice_area 0.0
set west_edge [$core xMax]
set east_edge [$core xMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set slice_area [expr {$slice_area + [$box getDX] * double([$box getDY]) / ($dbu * $dbu)}]
    set west_edge [expr {min($west_edge, [$box xMin])}]
    set east_edge [expr {max($east_edge, [$box xMax])}]
}
set cells 0
set taps 0
set cell_area 0.0
set strip_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        incr taps
        continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set x [lindex [$inst getLocation] 0]
    if {$x < $west_edge || $x >= $east_edge} { set strip_area [expr {$strip_area + $area}] }
}
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set strips [expr {($west_edge - [$core xMin] + [$core xMax] - $east_edge) * double([$core dy]) / ($dbu * $dbu)}]
utl::info FLW 961 [format "placed top: %d standard cells and %d taps, %.1f um2 of cells; %.2f%% of the core less the slices (%.1f um2); %.1f um2 of cells in the strips, %.2f%% of them" \
    $cells $taps $cell_area [expr {100 * $cell_area / ($core_area - $slice_area)}] [expr {$core_area - $slice_area}] $strip_area [expr {100 * $strip_area / $strips}]]

source [file join [file dirname [info script]] path_groups.tcl]
