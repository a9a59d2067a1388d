# SCAN FLOPS
# scan_replace crashes on ASAP7, so each DFFHQN flop is rebuilt here as the
# SDFH flop of the same drive and threshold voltage. SE goes to scan_en. SI is
# looped to the flop's own QN until the chains are stitched, which keeps every
# scan input driven and local. Instances matching SCAN_KEEP_PATTERN (the reset
# synchronizers) stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set keep_pattern {}
if {[info exists ::env(SCAN_KEEP_PATTERN)]} { set keep_pattern $::env(SCAN_KEEP_PATTERN) }

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_replace: no scan_en net" }

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive threshold]} continue
    if {$keep_pattern ne {} && [regexp $keep_pattern [$inst getName]]} continue
    lappend flops [list $inst $drive $threshold]
}

set swapped 0
foreach flop $flops {
    lassign $flop inst drive threshold
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    if {$scan_master eq "NULL"} { error "scan_replace: no SDFHx${drive}_ASAP7_75t_$threshold" }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { error "scan_replace: $name/$pin is not connected" }
        dict set nets $pin $net
    }
    set module [$inst getModule]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} { $module addInst $scan_flop }
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
utl::info FLW 910 "scan_replace: $swapped flops replaced by SDFH scan flops"
