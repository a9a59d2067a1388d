# MACRO INVENTORY
set block [ord::get_db_block]
set roots [dict create]
set levels [dict create]
set vectors [dict create]
set results {}

proc trie_of {name} {
    if {[string match *u_group_trie* $name] || [string match *u_group_sram* $name]} { return group }
    if {[string match *u_source_trie* $name] || [string match *u_source_sram* $name]} { return source }
    error "macro_place: cannot tell the trie of $name"
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    switch -glob -- [$master getName] {
        fakeram7_256x32 {
            if {![string match *u_root* $name]} { error "macro_place: root macro $name is not under u_root" }
            dict lappend roots [trie_of $name] $inst
        }
        fakeram7_128x64 {
            if {![regexp {level[^0-9]*([0-9]+)} $name -> index]} { error "macro_place: no level number in $name" }
            dict set levels [trie_of $name] $index $inst
        }
        fakeram_256x128 {
            if {![regexp {g_vector[^0-9]*([0-9]+)} $name -> index]} { error "macro_place: no vector index in $name" }
            dict set vectors [trie_of $name] $index $inst
        }
        fakeram_256x64 {
            if {![string match *u_result_sram* $name]} { error "macro_place: result macro $name is not under u_result_sram" }
            lappend results $inst
        }
        default { error "macro_place: unexpected macro [$master getName] ($name)" }
    }
}

foreach trie {group source} {
    if {[llength [dict get $roots $trie]] != 1} { error "macro_place: expected one $trie root" }
}
if {[llength $results] != 1} { error "macro_place: expected one result SRAM" }
set group_levels [lsort -integer [dict keys [dict get $levels group]]]
set source_levels [lsort -integer [dict keys [dict get $levels source]]]
set vector_indices [lsort -integer [dict keys [dict get $vectors group]]]
if {[llength $group_levels] != 5 || [llength $source_levels] != 6} { error "macro_place: expected 5 group and 6 source levels" }
if {$vector_indices ne [lsort -integer [dict keys [dict get $vectors source]]]} {
    error "macro_place: group and source vector SRAMs do not pair up"
}

proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc width_of {inst} { return [microns [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [microns [[$inst getMaster] getHeight]] }

# COLUMNS
# Vector pairs face each other across A|B, C|D, E|F and, at four pairs, G|H.
# Level pairs follow the roots in B to F and source level 6 sits in G. With
# three pairs the result SRAM sits in G's south band and faces F's back. With
# four, G holds the last group vector, and the result SRAM faces it and
# source level 6 from H's north band.
set pairs [llength $vector_indices]
if {$pairs == 3} {
    set columns {A B C D E F G}
    set orientation {A MY B R0 C MY D R0 E MY F R0 G R0}
    set gap_before {A 1 B 1 C 0 D 1 E 0 F 1 G 1}
    set result_column G
    set result_band south
} elseif {$pairs == 4} {
    set columns {A B C D E F G H}
    set orientation {A MY B R0 C MY D R0 E MY F R0 G MY H R0}
    set gap_before {A 1 B 1 C 0 D 1 E 0 F 1 G 0 H 1}
    set result_column H
    set result_band north
} else {
    error "macro_place: no column plan for $pairs vector pairs"
}

set south [dict create]
set north_upper [dict create]
set north_lower [dict create]
set position 0
foreach index $vector_indices {
    dict set south [lindex $columns [expr {2 * $position}]] [dict get $vectors group $index]
    dict set south [lindex $columns [expr {2 * $position + 1}]] [dict get $vectors source $index]
    incr position
}
if {$result_band eq "south"} {
    dict set south $result_column [lindex $results 0]
} else {
    dict set north_upper $result_column [lindex $results 0]
}
foreach column {B C D E F} group_index $group_levels source_index [lrange $source_levels 0 4] {
    dict set north_upper $column [dict get $levels group $group_index]
    dict set north_lower $column [dict get $levels source $source_index]
}
dict set north_lower G [dict get $levels source [lindex $source_levels 5]]
set group_root [lindex [dict get $roots group] 0]
set source_root [lindex [dict get $roots source] 0]

set column_width [dict create A [expr {max([width_of [dict get $south A]], [width_of $group_root] + [width_of $source_root])}]]
foreach column [lrange $columns 1 end] {
    set widest 0.0
    foreach band [list $south $north_upper $north_lower] {
        if {[dict exists $band $column]} { set widest [expr {max($widest, [width_of [dict get $band $column]])}] }
    }
    dict set column_width $column $widest
}

# The pin channels, one on each edge and one before each column whose pins
# face west, share the width that the columns leave. Back-to-back columns abut.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set macro_width 0.0
foreach column $columns { set macro_width [expr {$macro_width + [dict get $column_width $column]}] }
set channels [expr {1 + [tcl::mathop::+ {*}[dict values $gap_before]]}]
set channel [expr {($core_right - $core_left - $macro_width) / $channels}]
if {$channel < 3.0} { error "macro_place: pin channels of [format %.2f $channel] um are too narrow" }

set site 0.054
set x $core_left
set column_left [dict create]
foreach column $columns {
    set x [expr {$x + [dict get $gap_before $column] * $channel}]
    set x [expr {$core_left + ceil(($x - $core_left) / $site - 1e-6) * $site}]
    dict set column_left $column $x
    set x [expr {$x + [dict get $column_width $column]}]
}
utl::info FLW 901 "macro_place: pin channels [format %.2f $channel] um wide"

# PLACEMENT
# Macro origins sit on the M4 track grid so that the SRAMs' M4 pins land on tracks.
proc on_track_up {y} { return [expr {ceil($y / 0.048) * 0.048}] }
proc on_track_down {y} { return [expr {floor($y / 0.048) * 0.048}] }

proc put {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set south_bottom [on_track_up $core_bottom]
set south_height [height_of [dict get $south A]]
dict for {column inst} $south {
    if {$result_band eq "south" && $column eq $result_column} continue
    put $inst [dict get $column_left $column] $south_bottom [dict get $orientation $column]
}
if {$result_band eq "south"} {
    set result [dict get $south $result_column]
    put $result [dict get $column_left $result_column] [on_track_down [expr {$south_bottom + $south_height - [height_of $result]}]] R0
}

dict for {column inst} $north_upper {
    put $inst [dict get $column_left $column] [on_track_down [expr {$core_top - [height_of $inst]}]] [dict get $orientation $column]
}
# Stacked level SRAMs stand two M4 tracks apart. Abutted, the upper SRAM's
# lowest pin lies 48 nm from the lower one's M4 obstruction, which counts as
# wide metal and needs 72 nm (run 016).
set stack_gap 0.096
dict for {column lower} $north_lower {
    set level_height [height_of $lower]
    set lower_bottom [on_track_down [expr {[on_track_down [expr {$core_top - $level_height}]] - $level_height - $stack_gap}]]
    put $lower [dict get $column_left $column] $lower_bottom [dict get $orientation $column]
}

set root_bottom [on_track_down [expr {$core_top - [height_of $group_root]}]]
put $group_root [dict get $column_left A] $root_bottom R0
put $source_root [expr {[dict get $column_left A] + [width_of $group_root]}] $root_bottom MY

set band_gap [expr {$lower_bottom - $south_bottom - $south_height}]
utl::info FLW 902 "macro_place: channel between the bands [format %.2f $band_gap] um high"
if {$band_gap < 5.0} { error "macro_place: the channel between the bands is too low" }
