# SLICE ARRAY
# Slices 0 to 3 form the north row (R0) and 4 to 7 the south row (MX), west
# to east, so that every slice's south-edge clock pin faces the row channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^u_slice_([0-7])$} [$inst getName] -> index]} { error "macro_place: unexpected block [$inst getName]" }
    dict set slices $index $inst
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} { error "macro_place: expected u_slice_0 to u_slice_7" }

set master [[dict get $slices 0] getMaster]
set slice_width [$master getWidth]
set slice_height [$master getHeight]
set core [$block getCoreArea]

proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc track_grid {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} { error "macro_place: no tracks on $layer_name" }
    lassign [$grid getGridPatternY 0] origin count step
    return [list $origin $step]
}

# PIN HEIGHTS
# The edge pins' local heights, by layer, from the slice's LEF.
set pin_heights [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {[[$box getTechLayer] getDirection] ne "HORIZONTAL"} continue
            dict lappend pin_heights $layer [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
}
if {[dict size $pin_heights] == 0} { error "macro_place: the slice has no edge pins on horizontal layers" }

# Count of edge pins on their layer's tracks for a slice origin at y.
proc pins_on_track {pin_heights y mirrored height} {
    set on 0
    dict for {layer heights} $pin_heights {
        lassign [track_grid $layer] origin step
        foreach local $heights {
            set global [expr {$mirrored ? $y + $height - $local : $y + $local}]
            if {($global - $origin) % $step == 0} { incr on }
        }
    }
    return $on
}

# The origin within 0.192 um of y, searched up or down, that puts the most
# edge pins on tracks.
proc best_origin {pin_heights y mirrored height direction} {
    set best_y $y
    set best_count -1
    for {set step 0} {$step < 192} {incr step} {
        set candidate [expr {$y + $direction * $step}]
        set count [pins_on_track $pin_heights $candidate $mirrored $height]
        if {$count > $best_count} {
            set best_count $count
            set best_y $candidate
        }
    }
    return [list $best_y $best_count]
}

set pin_total 0
dict for {layer heights} $pin_heights { incr pin_total [llength $heights] }
lassign [best_origin $pin_heights [$core yMin] 1 $slice_height 1] south_y south_on
lassign [best_origin $pin_heights [expr {[$core yMax] - $slice_height}] 0 $slice_height -1] north_y north_on

# COLUMNS
# Column origins put the slice's south-edge clock pin on an M5 track.
set clock_mterm [$master findMTerm clk]
if {$clock_mterm eq "NULL"} { error "macro_place: the slice has no clk pin" }
set clock_local [expr {([[$clock_mterm getBBox] xMin] + [[$clock_mterm getBBox] xMax]) / 2}]
set m5 [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
lassign [$m5 getGridPatternX 0] m5_origin m5_count m5_step
set column_step [expr {$slice_width + round($::env(TOP_COLUMN_CHANNEL) * $dbu)}]
set west_edge [expr {[$core xMin] + round($::env(TOP_WEST_STRIP) * $dbu)}]

foreach column {0 1 2 3} {
    set x [expr {$west_edge + $column * $column_step}]
    set x [expr {$x - ($x + $clock_local - $m5_origin) % $m5_step}]
    foreach {index y orient} [list $column $north_y R0 [expr {$column + 4}] $south_y MX] {
        set inst [dict get $slices $index]
        place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orient -exact
        $inst setPlacementStatus FIRM
    }
}

# SUMMARY
set row_channel [microns [expr {$north_y - $south_y - $slice_height}]]
set east_strip [microns [expr {[$core xMax] - [[[dict get $slices 3] getBBox] xMax]}]]
set west_strip [microns [expr {[[[dict get $slices 0] getBBox] xMin] - [$core xMin]}]]
utl::info FLW 952 "macro_place: west strip [format %.3f $west_strip] um, east strip [format %.3f $east_strip] um, row channel [format %.3f $row_channel] um"
utl::info FLW 953 "macro_place: edge pins on tracks, north row $north_on and south row $south_on of $pin_total"
if {$row_channel < 0 || $east_strip < 0} { error "macro_place: the slices do not fit in the core" }

# CHANNEL BLOCKAGES
# The channels are kept for repeaters and the clock trunk, so soft blockages
# steer the global placer's logic to the strips. The detailed placer ignores
# soft blockages and can still legalize repair buffers there.
set boxes {}
foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach left [lrange $row 0 2] right [lrange $row 1 3] {
        set west_box [[dict get $slices $left] getBBox]
        set east_box [[dict get $slices $right] getBBox]
        lappend boxes [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    }
}
set south_box [[dict get $slices 4] getBBox]
set north_box [[dict get $slices 0] getBBox]
lappend boxes [list [$south_box xMin] [$south_box yMax] [[[dict get $slices 3] getBBox] xMax] [$north_box yMin]]
foreach box $boxes {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
}
utl::info FLW 954 "macro_place: [llength $boxes] channels under soft placement blockages"
