# SPARE CELLS AND SCAN CHAINS
# The spare flops exist before the stitch, so that they join the chains.
set hook_scripts [file join [file dirname [file dirname [file normalize [info script]]]] scripts]
source [file join $hook_scripts spare_cells.tcl]
source [file join $hook_scripts scan_stitch.tcl]
