# PENDING LIST
# A missed target stays listed in the pending file under a key without a
# colon, so that the run still shows it while work goes on.
proc read_pending {path pattern} {
    set rows {}
    if {$path eq ""} { return $rows }
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line]} continue
        regexp {^(\S+)\s*(.*)$} $line -> key reason
        if {[string first ":" $key] >= 0 || ![regexp $pattern $key]} continue
        if {$reason eq ""} { error "pending row $key has no reason" }
        dict set rows $key $reason
    }
    close $file
    return $rows
}

# ITEMS
set check_failures 0
set check_seen {}
set check_pending {}

proc check_item {key ok detail} {
    global check_failures check_seen check_pending
    lappend check_seen $key
    if {!$ok && [dict exists $check_pending $key]} {
        puts "OPEN $key: $detail (pending: [dict get $check_pending $key])"
        return
    }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $key: $detail"
    if {!$ok} { incr check_failures }
    if {$ok && [dict exists $check_pending $key]} {
        puts "FAIL $key: passes, so its row must leave the pending list"
        incr check_failures
    }
}

# Rows of items that another session judges are named, not failed.
proc check_finish {name possible_pattern} {
    global check_failures check_seen check_pending
    foreach key [lsort [dict keys $check_pending]] {
        if {$key in $check_seen} continue
        if {[regexp $possible_pattern $key]} {
            puts "NOTE pending: $key was not judged in this session"
        } else {
            puts "FAIL pending: $key names no item of this check"
            incr check_failures
        }
    }
    puts "$name: $check_failures failures"
    exit [expr {$check_failures ? 1 : 0}]
}
