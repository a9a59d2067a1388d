# LATE CHANGE ON THE ROUTED BLOCK
# Applies the plan that eco_patch.py derived: nets created, pins rewired,
# dropped registers and dead gates removed, the new registers put in the
# dropped ones' places (or beside a register of their unit) and the new
# gates at the mean of what they connect to. Only new cells move in
# legalisation; every other cell is locked. The changed nets are routed
# again incrementally, fill and supplies are restored, and the result is
# written as this variant's 6_1_fill database for the stock finish stages.
foreach name {ECO_ODB ECO_SDC ECO_PLAN FILL_CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq {}} { error "eco_patch: $name is not set" }
}
foreach name {ECO_ODB ECO_SDC ECO_PLAN} {
    if {![file exists $::env($name)]} { error "eco_patch: no file $::env($name)" }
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
set db [ord::get_db]

# EDITS
# The incremental global router starts before the first edit, so that it
# sees every changed net.
source $::env(FASTROUTE_TCL)
eco_global_route_hook PRE
remove_fillers
global_route -start_incremental

set touched [dict create]
set added {}
set to_place {}
set removed 0
set rewired 0

proc eco_remove {inst_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco_patch: no instance $inst_name to remove" }
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    odb::dbInst_destroy $inst
    incr ::removed
}

# eco_add name master {pin net ...} x y orient in_place: a register in a
# dropped one's place keeps that place; anything else is legalised.
proc eco_add {name master_name connections x y orient in_place} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} { error "eco_patch: no master $master_name" }
    if {[$::block findInst $name] ne "NULL"} { error "eco_patch: instance $name exists already" }
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco_patch: $master_name has no pin $pin" }
        set net [eco_find_net $net_name]
        $iterm connect $net
        touch $net
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    if {!$in_place} { lappend ::to_place $inst }
}

source $::env(ECO_PLAN)
utl::info FLW 981 "eco_patch: [llength $added] cells added ([llength $to_place] to legalise), $removed removed, $rewired pins rewired"

# An empty net left by the edits is removed.
set emptied 0
dict for {net_name net} $touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        dict unset touched $net_name
        odb::dbNet_destroy $net
        incr emptied
    }
}

# PLACEMENT
# In the slice, the whitespace strips beside the vector and result SRAMs
# were kept free for this change by placement blockages (ECO_FREE_BLOCKAGES
# = 1), which go now. The top's blockages stay.
set blockages 0
if {[info exists ::env(ECO_FREE_BLOCKAGES)] && $::env(ECO_FREE_BLOCKAGES)} {
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
        incr blockages
    }
}
utl::info FLW 982 "eco_patch: $blockages placement blockages of the kept whitespace removed"

eco_legalise eco_patch $to_place
foreach inst $to_place {
    lassign [$inst getLocation] x y
    utl::info FLW 983 [format "eco_patch: %s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ROUTING
eco_route eco_patch $touched

# FILL AND SUPPLY
eco_finish eco_patch $result_odb
file copy $::env(ECO_SDC) $result_sdc
utl::info FLW 986 "eco_patch: [file tail $result_odb] written"
