# ECO WHITESPACE
# The vector and result SRAMs' write enables will gain a wait for a gated read
# slot. Their wrappers' control logic sits at the top of each pin edge, beside
# the address, enable and clock pins, so the half of the pin channel next to
# those pins is blocked for 4 um and freed for that change. The strips keep
# 0.5 um clear of the rows' ends: the detailed placer treats any blockage,
# partial ones included, as hard, and fails on an endcap inside one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set endcap_clearance [expr {round(0.5 * $dbu)}]
set strip_height [expr {4 * $dbu}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

proc facing_edge {inst macros} {
    set box [$inst getBBox]
    set west [expr {[$inst getOrient] ne "MY"}]
    set edge [expr {$west ? [[[ord::get_db_block] getCoreArea] xMin] : [[[ord::get_db_block] getCoreArea] xMax]}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$west && [$other_box xMax] <= [$box xMin]} { set edge [expr {max($edge, [$other_box xMax])}] }
        if {!$west && [$other_box xMin] >= [$box xMax]} { set edge [expr {min($edge, [$other_box xMin])}] }
    }
    return $edge
}

foreach inst $macros {
    if {[[$inst getMaster] getName] ni {fakeram_256x128 fakeram_256x64}} continue
    set box [$inst getBBox]
    set far [facing_edge $inst $macros]
    if {[$inst getOrient] eq "MY"} {
        set near [expr {[$box xMax] + $halo + $endcap_clearance}]
        set middle [expr {([$box xMax] + $far) / 2}]
        set region [list $near [expr {[$box yMax] - $strip_height}] $middle [$box yMax]]
    } else {
        set near [expr {[$box xMin] - $halo - $endcap_clearance}]
        set middle [expr {([$box xMin] + $far) / 2}]
        set region [list $middle [expr {[$box yMax] - $strip_height}] $near [$box yMax]]
    }
    set region [lmap value $region { expr {$value / double($dbu)} }]
    create_blockage -region $region
    utl::info FLW 903 "eco_whitespace: [$inst getName] ECO strip at $region"
}
