# METAL-ONLY CHANGE ON THE ROUTED TOP
# Applies the plan that eco_patch.py --spares derived: spare inputs moved
# from their tie nets to the patch's nets, spare outputs onto new nets, and
# the changed endpoints onto those. No cell is added, removed, resized or
# moved, and fill stays, so the base layers are those of the start
# database. Only the touched nets are routed again.
foreach name {ECO_ODB ECO_SDC ECO_PLAN} {
    if {![info exists ::env($name)] || $::env($name) eq {}} { error "metal_patch: $name is not set" }
    if {![file exists $::env($name)]} { error "metal_patch: no file $::env($name)" }
}
set result_odb $::env(RESULTS_DIR)/6_1_fill.odb
set result_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file delete $result_odb $result_sdc

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/eco_route.tcl
source [file dirname [info script]]/eco_edit.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# BASE LAYERS BEFORE
proc cell_places {} {
    set places [dict create]
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set before [cell_places]

# FILL
# The detailed router reads the 700,000 fillers of the top as instances and
# then takes a quarter of an hour an iteration. They are taken out for the
# routing and put back with their names, cells, places and orientations, so
# that the base layers stay those of the start database.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
}
utl::info FLW 1003 "metal_patch: [llength $fillers] fillers taken out for routing"

# EDITS
source $::env(FASTROUTE_TCL)
eco_global_route_hook PRE
global_route -start_incremental

set touched [dict create]
set rewired 0
set spares_used 0

# metal_use_spare name master {pin net ...}: every listed pin of the spare
# leaves its tie net (or, for the output, no net) for the patch's net.
proc metal_use_spare {inst_name master_name connections} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "metal_patch: no spare $inst_name" }
    if {[[$inst getMaster] getName] ne $master_name} { error "metal_patch: $inst_name is [[$inst getMaster] getName], not $master_name" }
    # odb refuses to move the pins of a dont_touch cell (ODB-0370), so the
    # mark is lifted for the rewiring and set again after it.
    $inst setDoNotTouch 0
    foreach {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "metal_patch: no pin $inst_name/$pin" }
        set tie_net [$iterm getNet]
        touch $tie_net
        # The tie nets are dont_touch as well, which also stops a disconnect
        # (ODB-0372); the rule goes back on while other spares hang there.
        set held [expr {$tie_net ne "NULL" && [$tie_net isDoNotTouch]}]
        if {$held} { $tie_net setDoNotTouch 0 }
        $iterm disconnect
        if {$held && [llength [$tie_net getITerms]] > 1} { $tie_net setDoNotTouch 1 }
        set net [eco_find_net $net_name]
        $iterm connect $net
        touch $net
    }
    $inst setDoNotTouch 1
    incr ::spares_used
}

source $::env(ECO_PLAN)
utl::info FLW 1001 "metal_patch: $spares_used spares used, $rewired endpoint pins moved"

# ROUTING
eco_route metal_patch $touched

set db [ord::get_db]
foreach filler $fillers {
    lassign $filler name master_name x y orient status
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}
global_connect

# BASE LAYERS AFTER
set after [cell_places]
if {[dict size $after] != [dict size $before]} {
    error "metal_patch: [dict size $before] cells before the edits and [dict size $after] after"
}
dict for {name place} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $place} { error "metal_patch: $name changed: $place" }
}

write_db $result_odb
file copy $::env(ECO_SDC) $result_sdc
utl::info FLW 1002 "metal_patch: [file tail $result_odb] written, [dict size $touched] nets routed again"
