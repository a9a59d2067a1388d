# SPARE CELLS
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_setting {name args} {
    if {[info exists ::env(SPARE_$name)] && $::env(SPARE_$name) ne {}} { return $::env(SPARE_$name) }
    if {[llength $args]} { return [lindex $args 0] }
    error "spare_cells: SPARE_$name is not set"
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spare_cells: no cell $name" }
    return $master
}

# nand2 from NAND2x1_ASAP7_75t_R, inv from INVx2_ASAP7_75t_R
proc spare_function {master} {
    if {![regexp {^([A-Z]+[0-9]*)x} [$master getName] -> function]} { error "spare_cells: cannot name the function of [$master getName]" }
    return [string tolower $function]
}

proc spare_output {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} { return [$mterm getName] }
    }
    error "spare_cells: [$master getName] has no output"
}

set reach [spare_setting REACH_UM]
set cover_radius [expr {($reach - [spare_setting MARGIN_UM]) * $dbu}]
set rich_radius [expr {[spare_setting RICH_REACH_UM] * $dbu}]
set grid_step [expr {[spare_setting GRID_UM 4] * $dbu}]
set gate_masters [lmap name [spare_setting GATES] { spare_master $name }]
set flop_master [spare_master [spare_setting FLOP]]
set tie_master [spare_master [spare_setting TIE]]
set rich_sets [spare_setting RICH_SETS 1]
set flop_reach [expr {[spare_setting FLOP_REACH_UM] * $dbu}]
set clock_net [$block findNet [spare_setting CLOCK_NET clk]]
if {$clock_net eq "NULL"} { error "spare_cells: no net [spare_setting CLOCK_NET clk]" }

# ROWS
# Row segments by height. A logic cell is taken at the nearest point on a
# row: timing-driven global placement leaves repair buffers and a few
# registers over the top's slices, which legalisation moves to the channels.
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing] [lindex [$row getOrigin] 0]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_heights [lsort -integer [dict keys $rows]]
set row_base [lindex $row_heights 0]

proc spare_on_row {x y} {
    upvar 1 rows rows row_base row_base row_height row_height
    set best [list $x $y]
    set best_cost Inf
    set middle [expr {$row_base + int(floor(($y - $row_base) / double($row_height))) * $row_height}]
    for {set step 0} {$step * $row_height < $best_cost && $step < 4000} {incr step} {
        foreach row_y [list [expr {$middle - $step * $row_height}] [expr {$middle + $step * $row_height}]] {
            if {![dict exists $rows $row_y]} continue
            set row_middle [expr {$row_y + $row_height / 2}]
            foreach segment [dict get $rows $row_y] {
                set row_x [expr {min(max($x, [lindex $segment 0]), [lindex $segment 1])}]
                set cost [expr {abs($row_x - $x) + abs($row_middle - $y)}]
                if {$cost < $best_cost} {
                    set best [list $row_x $row_middle]
                    set best_cost $cost
                }
            }
        }
    }
    return $best
}

# LOGIC
# Standard cells other than taps, fillers, clock tree cells, earlier spares
# and SPARE_SKIP_CELLS, at their centres.
proc spare_is_logic {inst skip} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_* [$inst getName]]} { return 0 }
    if {$skip ne {} && [regexp $skip [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

set logic {}
set rich {}
set scan_flops {}
set rich_pattern [spare_setting RICH_CELLS {}]
set skip_pattern [spare_setting SKIP_CELLS {}]
foreach inst [$block getInsts] {
    if {![spare_is_logic $inst $skip_pattern]} continue
    set box [$inst getBBox]
    set point [list [llength $logic] {*}[spare_on_row [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    lappend logic $point
    if {$rich_pattern ne {} && [regexp $rich_pattern [$inst getName]]} { lappend rich [lreplace $point 0 0 [llength $rich]] }
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops [list $inst {*}[lrange $point 1 2]] }
}
if {[llength $logic] == 0} { error "spare_cells: no logic cells found" }

# Registers clocked by the clock net itself, which the tree puts on free leaves.
set free_registers {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend free_registers [list $x $y]
}
if {[llength $free_registers] == 0} { error "spare_cells: no register on [$clock_net getName]" }
if {[llength $scan_flops] == 0} { error "spare_cells: no scan flops to take scan_en from" }

# Pins of macros named master/pin in SPARE_RICH_PINS.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach entry [spare_setting RICH_PINS {}] {
        lassign [split $entry /] master_name pin_name
        if {[[$inst getMaster] getName] ne $master_name} continue
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} { error "spare_cells: [$inst getName] has no pin $pin_name" }
        lassign [$iterm getAvgXY] found x y
        lappend rich [list [llength $rich] {*}[spare_on_row $x $y]]
    }
}

# COVER
# Candidate centres are the mean positions of the points in each grid cell,
# so that they lie where cells are placed. The candidate that takes the most
# points not yet within the radius is chosen, until every point is taken.
proc spare_cover {points radius step} {
    set members [dict create]
    foreach point $points {
        lassign $point id x y
        dict lappend members "[expr {int(floor($x / $step))}] [expr {int(floor($y / $step))}]" $point
    }
    set sites [dict create]
    dict for {key group} $members {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $group {
            set sum_x [expr {$sum_x + [lindex $point 1]}]
            set sum_y [expr {$sum_y + [lindex $point 2]}]
        }
        dict set sites $key [list [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]]
    }

    set span [expr {int(ceil($radius / double($step))) + 1}]
    set takes [dict create]
    set taken_by [dict create]
    foreach point $points {
        lassign $point id x y
        set cell_x [expr {int(floor($x / $step))}]
        set cell_y [expr {int(floor($y / $step))}]
        for {set dx -$span} {$dx <= $span} {incr dx} {
            for {set dy -$span} {$dy <= $span} {incr dy} {
                set key "[expr {$cell_x + $dx}] [expr {$cell_y + $dy}]"
                if {![dict exists $sites $key]} continue
                lassign [dict get $sites $key] site_x site_y
                if {hypot($x - $site_x, $y - $site_y) > $radius} continue
                dict lappend takes $key $id
                dict lappend taken_by $id $key
            }
        }
    }
    set counts [dict create]
    dict for {key ids} $takes { dict set counts $key [llength $ids] }

    set centres {}
    set done [dict create]
    while {[dict size $done] < [llength $points]} {
        set best {}
        set best_count 0
        dict for {key count} $counts {
            if {$count > $best_count} {
                set best $key
                set best_count $count
            }
        }
        if {$best eq {}} { error "spare_cells: cover found no centre for [expr {[llength $points] - [dict size $done]}] points" }
        lappend centres [dict get $sites $best]
        foreach id [dict get $takes $best] {
            if {[dict exists $done $id]} continue
            dict set done $id 1
            foreach key [dict get $taken_by $id] { dict incr counts $key -1 }
        }
    }
    return $centres
}

proc spare_uncovered {points centres radius} {
    set left {}
    foreach point $points {
        lassign $point id x y
        set near 0
        foreach centre $centres {
            if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) <= $radius} {
                set near 1
                break
            }
        }
        if {!$near} { lappend left $point }
    }
    return $left
}

# Rich sites first, each group with its own cluster of SPARE_RICH_SETS gate
# sets, then the logic that they leave beyond the radius.
set plan {}
if {[llength $rich]} {
    foreach centre [spare_cover $rich $rich_radius $grid_step] { lappend plan [list $centre $rich_sets] }
}
set left [spare_uncovered $logic [lmap entry $plan { lindex $entry 0 }] $cover_radius]
if {[llength $left]} {
    foreach centre [spare_cover $left $cover_radius $grid_step] { lappend plan [list $centre 1] }
}

# FREE SITES
# The spans of each row taken by fixed cells (taps, macros), hard blockages
# and the spares placed so far. Movable cells are ignored, since the
# detailed placer moves them aside. Soft blockages are free: the top's
# channels are soft blockages that keep global placement out, and the delay
# line's last stages in the row channel need spares beside them.
set taken [dict create]
foreach y $row_heights { dict set taken $y {} }

proc spare_take {box_x_min box_y_min box_x_max box_y_max} {
    upvar 1 taken taken row_base row_base row_height row_height
    set first [expr {max(0, ($box_y_min - $row_base) / $row_height)}]
    for {set y [expr {$row_base + $first * $row_height}]} {$y < $box_y_max} {incr y $row_height} {
        if {$y + $row_height > $box_y_min && [dict exists $taken $y]} { dict lappend taken $y [list $box_x_min $box_x_max] }
    }
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The free position nearest a point for a cell of the given width: the
# cost is the distance from the point to the cell's centre.
proc spare_site {x y width window} {
    upvar 1 taken taken rows rows row_base row_base row_height row_height
    set best {}
    set best_cost Inf
    set first [expr {max(0, int(($y - $window - $row_base) / $row_height))}]
    for {set row_y [expr {$row_base + $first * $row_height}]} {$row_y <= $y + $window} {incr row_y $row_height} {
        if {![dict exists $rows $row_y]} continue
        set dy [expr {abs($row_y + $row_height / 2.0 - $y)}]
        if {$dy > $window || $dy >= $best_cost} continue
        set spans [lsort -integer -index 0 [dict get $taken $row_y]]
        foreach segment [dict get $rows $row_y] {
            lassign $segment segment_min segment_max orient site origin
            set start $segment_min
            foreach span [concat $spans [list [list $segment_max $segment_max]]] {
                lassign $span span_min span_max
                set gap_max [expr {min($span_min, $segment_max)}]
                if {$gap_max - $start >= $width} {
                    set cell_x [expr {min(max(round($x - $width / 2.0), $start), $gap_max - $width)}]
                    set cell_x [expr {$origin + int(ceil(($cell_x - $origin) / double($site))) * $site}]
                    if {$cell_x + $width > $gap_max} { set cell_x [expr {$cell_x - $site}] }
                    set cost [expr {abs($cell_x + $width / 2.0 - $x) + $dy}]
                    if {$cell_x >= $start && $cost < $best_cost} {
                        set best [list $cell_x $row_y $orient]
                        set best_cost $cost
                    }
                }
                set start [expr {max($start, $span_max)}]
                if {$start >= $segment_max} break
            }
        }
    }
    return $best
}

proc spare_place {inst x y} {
    upvar 1 taken taken rows rows row_base row_base row_height row_height
    set width [[$inst getMaster] getWidth]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach window [list [expr {3 * $dbu}] [expr {10 * $dbu}] [expr {40 * $dbu}]] {
        set site [spare_site $x $y $width $window]
        if {$site ne {}} break
    }
    if {$site eq {}} { error "spare_cells: no free site for [$inst getName] near ([expr {$x / $dbu}], [expr {$y / $dbu}]) um" }
    lassign $site cell_x cell_y orient
    $inst setOrient $orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus FIRM
    dict lappend taken $cell_y [list $cell_x [expr {$cell_x + $width}]]
}

# CLUSTERS
# Every gate input and the flop's D are tied low through the cluster's tie
# cell, and the outputs are left open. The gates and the tie are dont_touch.
# The flop is not, since a dont_touch flop stops the tree builder
# (ODB-0370): its clock is the ungated clk, so that the tree takes it as a
# free register, and its scan input is looped to its own QN until the scan
# stitch chains it like any other scan flop.
proc spare_new {master name} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL"} { error "spare_cells: $name exists already" }
    return [odb::dbInst_create $block $master $name]
}

# A spare flop stays in its cluster where a free register is near, and
# goes beside the nearest one where none is. The tree's centre sits midway
# between its farthest taps, and spare flops at the core's edges gave the
# trial tree leaves of their own there, which moved its centre by 28 um and
# lengthened its longest branch.
proc spare_flop_point {free_registers x y reach} {
    set best {}
    set best_distance Inf
    foreach point $free_registers {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return [expr {$best_distance <= $reach ? [list $x $y] : $best}]
}

proc spare_scan_enable {scan_flops x y} {
    set best {}
    set best_distance Inf
    foreach flop $scan_flops {
        lassign $flop inst flop_x flop_y
        set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set net [[$best findITerm SE] getNet]
    if {$net eq "NULL"} { error "spare_cells: [$best getName]/SE is not connected" }
    return $net
}

set plan [lsort -real -index 1 [lsort -real -index 0 [lmap entry $plan { list {*}[lindex $entry 0] [lindex $entry 1] }]]]
set centres {}
set untouched {}
set cluster 0
set cell_count 0
set round 0
while {[llength $plan]} {
    foreach entry $plan {
        lassign $entry x y sets
        set prefix spare_$cluster
        set tie [spare_new $tie_master ${prefix}_[spare_function $tie_master]]
        set low [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm [spare_output $tie_master]] connect $low

        set flop [spare_new $flop_master ${prefix}_flop]
        set output [odb::dbNet_create $block ${prefix}_flop_qn]
        [$flop findITerm D] connect $low
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm SE] connect [spare_scan_enable $scan_flops $x $y]
        [$flop findITerm QN] connect $output
        [$flop findITerm SI] connect $output

        set gates {}
        for {set set_index 1} {$set_index <= $sets} {incr set_index} {
            foreach master $gate_masters {
                set gate [spare_new $master ${prefix}_[spare_function $master][expr {$set_index > 1 ? "_$set_index" : ""}]]
                foreach iterm [$gate getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $low }
                }
                lappend gates $gate
            }
        }

        spare_place $flop {*}[spare_flop_point $free_registers $x $y $flop_reach]
        foreach inst [concat $gates [list $tie]] { spare_place $inst $x $y }
        lappend untouched {*}$gates $tie

        # The centre is the gates' and the tie's, whether the flop is beside them or not.
        set sum_x 0.0
        set sum_y 0.0
        foreach inst [concat $gates [list $tie]] {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set count [expr {[llength $gates] + 1}]
        lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        incr cell_count [expr {$count + 1}]
        incr cluster
    }

    # A cluster lies a little off its planned centre, so the logic is
    # covered again from the placed clusters until none is left out.
    set left [spare_uncovered $logic $centres $cover_radius]
    incr round
    if {[llength $left] == 0} break
    if {$round >= 4} {
        utl::warn FLW 920 "spare_cells: [llength $left] logic cells beyond [expr {$cover_radius / $dbu}] um of a cluster after $round rounds"
        break
    }
    set plan [lmap centre [spare_cover $left $cover_radius $grid_step] { list {*}$centre 1 }]
}

# global_connect skips dont_touch cells, so the supplies come first.
global_connect
foreach inst $untouched {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { [$iterm getNet] setDoNotTouch 1 }
    }
}

# REPORT
set farthest 0.0
foreach point $logic {
    lassign $point id x y
    set nearest Inf
    foreach centre $centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
}
utl::info FLW 921 [format "spare_cells: %d clusters, %d cells, %d rich sites, %d logic cells within %.1f um of a cluster centre (reach %s um)" \
    $cluster $cell_count [llength $rich] [llength $logic] [expr {$farthest / $dbu}] $reach]
