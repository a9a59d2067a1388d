# SUPPLIES
# Buffers added since the power grid get their supply pins connected.
global_connect

# DELAY LINE RELEASE
# The delay line keeps its place but is movable again for the later stages.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_delay_line.* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
