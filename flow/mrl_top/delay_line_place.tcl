# DELAY LINE PLACEMENT
# The delay line belongs to the west strip. Left free, the placer strings its
# stages along the row channel towards the merge, into the clock trunk's
# channel. Its registers and clock gates are therefore set out here, stage
# by stage at half density in the west strip below the edge pins, and held
# fixed until detailed placement is done. The last TOP_DELAY_LINE_FREE_STAGES
# stages stay free and carry the line across to the merge, which a single
# cycle from the west strip does not reach. A fence region was tried first
# and made the global placer diverge (GPL-0307).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc stage_of {name} {
    if {[regexp {(?:g_stage|stage_valid)\\?\[([0-9]+)\\?\]} $name -> stage]} { return $stage }
    error "delay_line_place: no stage in $name"
}

set members {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_delay_line.* $name]} continue
    set kind [expr {[string match *u_icg* $name] ? 0 : ([string match *stage_valid* $name] ? 2 : 1)}]
    lappend members [list [stage_of $name] $kind $name $inst]
}
if {[llength $members] == 0} { error "delay_line_place: no delay line cells" }
set last_stage [tcl::mathfunc::max {*}[lmap member $members { lindex $member 0 }]]
set last_held [expr {$last_stage - $::env(TOP_DELAY_LINE_FREE_STAGES)}]
set free_members [lmap member $members { expr {[lindex $member 0] > $last_held ? $member : [continue]} }]
set members [lmap member $members { expr {[lindex $member 0] <= $last_held ? $member : [continue]} }]
set members [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $members]]]

# ROWS BELOW THE PINS
set slice_left [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set slice_left [expr {min($slice_left, [[$inst getBBox] xMin])}] }
}
set lowest_pin [$core yMax]
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMin] == [[$block getDieArea] xMin]} { set lowest_pin [expr {min($lowest_pin, [$box yMin])}] }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == [$core xMin] && [$box xMax] < $slice_left && [$box yMax] <= $lowest_pin - 2 * $dbu} {
        lappend rows [list [$box yMin] $row]
    }
}
set rows [lsort -integer -decreasing -index 0 $rows]

set fixed {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} { lappend fixed [$inst getBBox] }
}
proc overlaps_fixed {fixed x0 y0 x1 y1} {
    foreach box $fixed {
        if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} { return 1 }
    }
    return 0
}

set index 0
set used_rows 0
foreach entry $rows {
    if {$index >= [llength $members]} break
    lassign $entry y row
    set site [[$row getSite] getWidth]
    set x [[$row getBBox] xMin]
    set row_right [[$row getBBox] xMax]
    set height [[$row getSite] getHeight]
    incr used_rows
    while {$index < [llength $members]} {
        set inst [lindex $members $index 3]
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $row_right} break
        if {[overlaps_fixed $fixed $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
            incr x $site
            continue
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + 2 * $width}]
        set x [expr {$x + ($site - ($x - [[$row getBBox] xMin]) % $site) % $site}]
        incr index
    }
}
if {$index < [llength $members]} { error "delay_line_place: [expr {[llength $members] - $index}] cells found no room below the west pins" }

# STAGES ACROSS THE CHANNEL
# Left to the placer, the first free stage spread its bits over 500 um of
# the row channel, between the held stages and the merge, and its clock gate
# then drove a 160 um leaf. Each free stage is therefore set out as a group
# at an even step along the channel's rows, where the H-tree runs, so that
# the hops are equal and each stage's clock comes from the nearest tree node.
set channel_bottom [$core yMin]
set channel_top [$core yMax]
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend slice_boxes [$inst getBBox] }
}
set south_top [$core yMin]
set north_bottom [$core yMax]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach box $slice_boxes {
    if {[$box yMax] <= $middle_y} { set south_top [expr {max($south_top, [$box yMax])}] }
    if {[$box yMin] >= $middle_y} { set north_bottom [expr {min($north_bottom, [$box yMin])}] }
}
set channel_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $south_top + $dbu && [$box yMax] <= $north_bottom - $dbu && [$box xMin] < $slice_left && [$box xMax] > [$core xMax] - $dbu} {
        lappend channel_rows [list [$box yMin] $row]
    }
}
set channel_rows [lsort -integer -index 0 $channel_rows]
if {[llength $channel_rows] == 0} { error "delay_line_place: no rows in the row channel" }
set free_count [expr {$last_stage - $last_held}]
set step [expr {([$core xMax] - [$core xMin]) / ($free_count + 1)}]
for {set stage [expr {$last_held + 1}]} {$stage <= $last_stage} {incr stage} {
    set group [lmap member $free_members { expr {[lindex $member 0] == $stage ? [lindex $member 3] : [continue]} }]
    set group_width 0
    foreach inst $group { incr group_width [expr {2 * [[$inst getMaster] getWidth]}] }
    set per_row [expr {int(ceil(double($group_width) / [llength $channel_rows]))}]
    set centre [expr {[$core xMin] + ($stage - $last_held) * $step}]
    set placed 0
    foreach entry $channel_rows {
        if {$placed >= [llength $group]} break
        lassign $entry y row
        set site [[$row getSite] getWidth]
        set x [expr {$centre - $per_row / 2}]
        set x [expr {$x - ($x - [[$row getBBox] xMin]) % $site}]
        set row_end [expr {$x + $per_row}]
        while {$placed < [llength $group] && $x < $row_end} {
            set inst [lindex $group $placed]
            set width [[$inst getMaster] getWidth]
            if {[overlaps_fixed $fixed $x $y [expr {$x + $width}] [expr {$y + [[$row getSite] getHeight]}]]} {
                incr x $site
                continue
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + 2 * $width}]
            set x [expr {$x + ($site - ($x - [[$row getBBox] xMin]) % $site) % $site}]
            incr placed
        }
    }
    if {$placed < [llength $group]} { error "delay_line_place: stage $stage has [expr {[llength $group] - $placed}] cells without a place in the channel" }
    utl::info FLW 956 [format "delay_line_place: stage %d, %d cells, around x = %.1f um in the row channel" $stage [llength $group] [expr {$centre / double($dbu)}]]
}

utl::info FLW 955 "delay_line_place: stages 0 to $last_held, [llength $members] cells, in $used_rows rows of the west strip below y = [expr {$lowest_pin / double($dbu)}] um"
