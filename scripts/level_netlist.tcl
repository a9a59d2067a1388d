read_db $::env(LEVEL_ODB)
foreach library $::env(LEVEL_LIBS) { read_liberty $library }
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(LEVEL_OUT).v

# Placement estimates stand in for extraction until the level is routed.
estimate_parasitics -placement -spef_file $::env(LEVEL_OUT).spef
