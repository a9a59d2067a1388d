# ECO DUMP
# The routed database's instances, pins and ports as plain lines for
# eco_patch.py: I name master is_block status x y orient width height, then
# P pin io signal_type net for each of its pins, and B port io net.
foreach name {ECO_ODB ECO_DUMP} {
    if {![info exists ::env($name)] || $::env($name) eq {}} { error "eco_dump: $name is not set" }
}
if {![file exists $::env(ECO_ODB)]} { error "eco_dump: no file $::env(ECO_ODB)" }
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set out [open $::env(ECO_DUMP).new w]
set instances 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $out "I [$inst getName] [$master getName] [$master isBlock] [$inst getPlacementStatus] $x $y [$inst getOrient] [$master getWidth] [$master getHeight]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        set mterm [$iterm getMTerm]
        puts $out "P [$mterm getName] [$mterm getIoType] [$mterm getSigType] $net_name"
    }
    incr instances
}
foreach bterm [$block getBTerms] {
    puts $out "B [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]"
}
close $out
if {$instances == 0} { error "eco_dump: $::env(ECO_ODB) has no instance" }
file rename -force $::env(ECO_DUMP).new $::env(ECO_DUMP)
utl::info FLW 980 "eco_dump: $instances instances of [file tail $::env(ECO_ODB)] written to $::env(ECO_DUMP)"
