# SPARE CELLS AND SCAN CHAINS
# The spare flops exist before the stitch, so that they join chain 9.
set hook_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $hook_dir] scripts spare_cells.tcl]
source [file join $hook_dir scan_stitch.tcl]
