# ECO EDITS
# Pin moves shared by eco_patch.tcl and metal_patch.tcl. Each net that an
# edit touches is kept in ::touched {name net}, to be routed again.

proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}

proc eco_find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco_patch: no net $name" }
    return $net
}

proc eco_rewire {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco_patch: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_patch: no pin $inst_name/$pin" }
    touch [$iterm getNet]
    $iterm disconnect
    set net [eco_find_net $net_name]
    $iterm connect $net
    touch $net
    incr ::rewired
}

proc eco_rewire_port {port net_name} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { error "eco_patch: no port $port" }
    touch [$bterm getNet]
    $bterm disconnect
    set net [eco_find_net $net_name]
    $bterm connect $net
    touch $net
    incr ::rewired
}
