# SLICE SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_masters {}
set slice_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![regexp {^u_slice_[0-7]$} [$inst getName]]} { error "outline: unexpected block [$inst getName]" }
    if {[$master getName] ni $slice_masters} { lappend slice_masters [$master getName] }
    incr slice_count
}
if {$slice_count != 8 || [llength $slice_masters] != 1} {
    error "outline: expected eight instances of one slice master, found $slice_count of {$slice_masters}"
}
set master [[ord::get_db] findMaster [lindex $slice_masters 0]]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]

# OUTLINE
# Core width is the two strips, four slices and three column channels; core
# height is two slices and the row channel. Both are rounded up to whole
# sites and rows.
set site 0.054
set row 0.27
set margin $::env(TOP_MARGIN)
set core_width [expr {$::env(TOP_WEST_STRIP) + 4 * $slice_width + 3 * $::env(TOP_COLUMN_CHANNEL) + $::env(TOP_EAST_STRIP)}]
set core_height [expr {2 * $slice_height + $::env(TOP_ROW_CHANNEL)}]
set core_width [expr {ceil($core_width / $site - 1e-6) * $site}]
set core_height [expr {ceil($core_height / $row - 1e-6) * $row}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
utl::info FLW 950 "outline: slice [lindex $slice_masters 0] $slice_width x $slice_height um, core $::env(CORE_AREA), die $::env(DIE_AREA)"
