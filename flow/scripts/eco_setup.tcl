# SETUP REPAIR OF THE PATCHED BLOCK
# The late change puts a read enable in front of the SRAMs' write enable and
# address select, and the new cells come from synthesis at its smallest
# sizes. Setup is repaired on the extracted parasitics of the patched and
# routed block: the repair may resize and buffer, resized and new cells are
# legalised with every other cell locked, and their nets are routed again.
# Hold and slew follow in the closure ECO stage.
foreach name {ECO_ODB ECO_SPEF ECO_SDC MRL_SDC ECO_SETUP_MARGIN DONT_USE_CELLS FILL_CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq {}} { error "eco_setup: $name is not set" }
}
foreach name {ECO_ODB ECO_SPEF ECO_SDC MRL_SDC} {
    if {![file exists $::env($name)]} { error "eco_setup: no file $::env($name)" }
}
set margin $::env(ECO_SETUP_MARGIN)
if {![string is double -strict $margin] || $margin < 0 || $margin > 100} {
    error "eco_setup: ECO_SETUP_MARGIN '$margin' is not a margin in ps from 0 to 100"
}
set result_odb $::env(RESULTS_DIR)/6_1_fill.odb
set result_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file delete $result_odb $result_sdc

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/eco_route.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1

proc load_mode {mode} {
    set ::MODE $mode
    read_sdc $::env(MRL_SDC)
    set_propagated_clock [all_clocks]
}

proc report_slack {label} {
    foreach mode {func shift} {
        load_mode $mode
        utl::info FLW 992 [format "eco_setup: %s, %s: worst setup %.1f ps, worst hold %.1f ps" $label $mode \
            [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    }
}

proc worst_setup {} {
    set worst Inf
    foreach mode {func shift} {
        load_mode $mode
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
    }
    return $worst
}

report_slack "as read"
if {[worst_setup] >= $margin} {
    file copy $::env(ECO_ODB) $result_odb
    file copy $::env(ECO_SDC) $result_sdc
    utl::info FLW 993 "eco_setup: setup met by $margin ps, nothing changed; [file tail $result_odb] is a copy of $::env(ECO_ODB)"
    exit
}

# REPAIR
# repair_timing stops with a segmentation fault on the extracted parasitics
# (OpenROAD 26Q2), so the cells of each failing path are resized here, one
# at a time, through the larger cells of the same function: a size stays if
# it raises the worst slack of both modes. Upsizing moves no cell but the
# resized ones, whose neighbours the legaliser leaves where they are.
if {[info exists ::env(FASTROUTE_TCL)]} { source $::env(FASTROUTE_TCL) }
eco_global_route_hook PRE
remove_fillers
global_route -start_incremental

proc dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Cells of the same function, by the kit's names (function, drive, then
# threshold voltage: AND2x2_ASAP7_75t_R), at least as wide and with timing
# views loaded, smallest first. (OpenSTA's equivalent-cell search stops
# OpenROAD 26Q2 with a segmentation fault on this database.)
set ::kit_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] { lappend ::kit_masters $master }
}
proc alternatives {master} {
    if {![regexp {^(.+?)x(p?[0-9]+f?)_ASAP7_75t_([A-Z]+)$} [$master getName] -> function drive threshold]} { return {} }
    set sizes {}
    foreach candidate $::kit_masters {
        set name [$candidate getName]
        if {$name eq [$master getName] || [dont_use $name]} continue
        if {![regexp {^(.+?)x(p?[0-9]+f?)_ASAP7_75t_([A-Z]+)$} $name -> other_function]} continue
        if {$other_function ne $function} continue
        if {[$candidate getWidth] < [$master getWidth]} continue
        if {[llength [get_lib_cells -quiet */$name]] == 0} continue
        lappend sizes [list [expr {[$candidate getWidth] * [$candidate getHeight]}] $name]
    }
    return [lmap size [lsort -real -index 0 [lsort -index 1 $sizes]] { lindex $size 1 }]
}

proc path_cells {} {
    set cells {}
    foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -slack_max $::margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst isDoNotTouch]} continue
            if {[string match {clk_*} [$inst getName]]} continue
            if {[lsearch -exact $cells $inst] < 0} { lappend cells $inst }
        }
    }
    return $cells
}

# The search times the functional mode alone, with its constraints loaded
# once so that each trial size is timed incrementally; shift mode has
# microseconds of setup slack and is timed again after the search.
proc func_setup {} { sta::time_sta_ui [sta::worst_slack_cmd max] }
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
set worst [worst_setup]
load_mode func
for {set pass 1} {$pass <= 12 && $worst < $margin} {incr pass} {
    set improved 0
    foreach inst [path_cells] {
        set name [$inst getName]
        set best_master [[$inst getMaster] getName]
        set best $worst
        foreach size [alternatives [$inst getMaster]] {
            replace_cell $name $size
            set slack [func_setup]
            if {$slack > $best + 0.05} {
                set best $slack
                set best_master $size
            }
        }
        replace_cell $name $best_master
        if {$best > $worst} {
            utl::info FLW 997 [format "eco_setup: pass %d, %s -> %s, worst setup %.1f -> %.1f ps" $pass $name $best_master $worst $best]
            set worst $best
            incr improved
        }
        if {$worst >= $margin} break
    }
    if {$improved == 0} break
}
set worst [worst_setup]
set changed {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        incr resized
        utl::info FLW 994 "eco_setup: $name [dict get $before $name] -> [[$inst getMaster] getName]"
    }
}
utl::info FLW 995 "eco_setup: $resized cells resized"
report_slack "repaired"
if {$worst < 0} { utl::warn FLW 998 [format "eco_setup: setup still misses by %.1f ps" [expr {-$worst}]] }

# PLACEMENT AND ROUTING
eco_legalise eco_setup $changed
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set nets [$net getName] $net
    }
}
eco_route eco_setup $nets
eco_finish eco_setup $result_odb
file copy $::env(ECO_SDC) $result_sdc
utl::info FLW 996 "eco_setup: [file tail $result_odb] written"
