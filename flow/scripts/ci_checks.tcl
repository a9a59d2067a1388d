# SETUP
set failures 0
proc verdict {ok item detail} {
    upvar 1 failures failures
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

foreach name {CHECK_ODB MRL_SDC MODE CHECK_PLACEMENT} {
    if {![info exists ::env($name)] || $::env($name) eq {}} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
}
if {![file exists $::env(CHECK_ODB)]} {
    puts "FAIL setup: no database $::env(CHECK_ODB)"
    exit 1
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
puts "checking $::env(CHECK_ODB) in mode $::env(MODE)"

# CONSTRAINTS
# A name that matches nothing only warns in OpenSTA, so the messages are
# captured and counted.
utl::teeStringBegin
set read_error [catch {read_sdc $::env(MRL_SDC)} message]
set sdc_log [utl::teeStringEnd]
verdict [expr {!$read_error}] sdc_read [expr {$read_error ? $message : "read without errors"}]
set unmatched [regexp -all -line {not found} $sdc_log]
verdict [expr {$unmatched == 0}] sdc_unmatched "$unmatched names match nothing"

# In shift, test_mode holds every clock gate open, and OpenSTA passes no edge
# through an ICG whose SE is at 1, so everything behind the gates would be
# untimed here (sign-off times it). The check therefore lifts that one case
# analysis and judges the rest of the shift constraints.
if {$::env(MODE) eq "shift"} {
    unset_case_analysis [get_ports test_mode]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
set setup_warnings [regexp -all -line {^Warning} $setup_log]
verdict [expr {$setup_warnings == 0}] check_setup "$setup_warnings warnings (unconstrained endpoints, unclocked registers, missing delays, loops)"

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro_problems {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend macro_problems "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_problems "[$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend macro_problems "[$inst getName] is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend macro_problems "[$first getName] overlaps [$second getName]"
        }
    }
}
verdict [expr {[llength $macros] > 0 && [llength $macro_problems] == 0}] macros \
    "[llength $macros] macros, [llength $macro_problems] problems [join [lrange $macro_problems 0 9] {; }]"

if {$::env(CHECK_PLACEMENT) eq "all"} {
    set illegal [catch {check_placement -verbose} message]
    verdict [expr {!$illegal}] check_placement [expr {$illegal ? $message : "every cell legal"}]
}

# SUPPLIES
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
verdict [expr {[llength $unconnected] == 0}] supply_pins "[llength $unconnected] unconnected supply pins [join [lrange $unconnected 0 9] { }]"

# Before legalization the cells sit off their rows, so only the grid and the
# SRAMs are judged then.
set grid_options [expr {$::env(CHECK_PLACEMENT) eq "all" ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    set grid_error [catch {check_power_grid -net $net {*}$grid_options} message]
    set scope [expr {$grid_options eq {} ? "every shape and instance" : "every grid shape and SRAM (cells not yet on rows)"}]
    verdict [expr {!$grid_error}] power_grid_$net [expr {$grid_error ? $message : "$scope connected"}]
}

puts "ci_checks: $failures failures"
exit [expr {$failures > 0}]
