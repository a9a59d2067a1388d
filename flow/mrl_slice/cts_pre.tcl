# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, which
# arrives well before the registers and costs hold buffers. Their clock pins
# are taken off clk here and hung on the register tree after it is built.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst findITerm clk] disconnect
}

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 and up.
set_wire_rc -clock -layer M5
