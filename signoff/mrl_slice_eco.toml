include = "signoff/mrl_slice.limits.toml"
name = "mrl_slice_eco"
design = "designs/mrl_slice_eco.json"

[files]
synth = "build/eco/mrl_slice/results/asap7/mrl_slice/eco/1_2_yosys.v"
odb = "build/eco/mrl_slice/results/asap7/mrl_slice/eco/6_final.odb"
gds = "build/eco/mrl_slice/results/asap7/mrl_slice/eco/6_final.gds"

# LATE CHANGE
# The revision is the base revision's routed slice, changed by the ECO
# scripts (make eco-layout-slice: flow/scripts/eco_patch.py, eco_patch.tcl,
# eco_setup.tcl, then the closure ECO stage). Macros, pins, outline, the
# existing cells' places and the clock tree stay as they are; the cells that
# the change removes or adds in the write unit (u_write), and the dead
# gates swept after it, are the exceptions below. The power grid is special
# wiring that no ECO stage touches; the grid and drc checks judge it.
[frozen]
start = "build/mrl_slice/results/asap7/mrl_slice/closure/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_write.group_vector_write[0]$_SDFF_PP0_",
    "u_write.group_vector_write[1]$_SDFF_PP0_",
    "u_write.group_vector_write[2]$_SDFF_PP0_",
    "u_write.group_vector_write[3]$_SDFF_PP0_",
    "u_write.result_write$_SDFF_PP0_",
    "u_write.source_vector_write[0]$_SDFF_PP0_",
    "u_write.source_vector_write[1]$_SDFF_PP0_",
    "u_write.source_vector_write[2]$_SDFF_PP0_",
    "u_write.source_vector_write[3]$_SDFF_PP0_",
    "_11423_",
    "_11426_",
    "_11430_",
    "_11431_",
    "_11432_",
    "_11434_",
    "_11435_",
    "_11436_",
    "_11437_",
    "_11439_",
    "_11440_",
    "_11470_",
    "_11471_",
    "_11472_",
    "_11889_",
    "_11890_",
    "_11891_",
    "_11892_",
    "_11893_",
    "_11894_",
    "_11895_",
    "_11896_",
    "_11897_",
    "u_write.wait_count[0]$_SDFFE_PP0P_",
    "u_write.wait_count[1]$_SDFFE_PP0P_",
    "u_write.wait_count[2]$_SDFFE_PP0P_",
    "u_write.waiting$_SDFF_PP0_",
    "_11453_",
]
reason = "the late change removes the nine registered write enables of the vector and result SRAMs and the 23 gates that fed only them (flow/scripts/eco_patch.py sweeps them), and adds the wait flag and the three-bit wait count as registers on the dropped ones' clock leaves and scan positions; the setup repair of the patched layout (flow/scripts/eco_setup.tcl) resized one gate on a new write-enable path, which legalisation then moved by one row"

[[goal]]
figure = "cells_moved"
max = 300

# Lookups per cycle while vector and result writes arrive at the register
# port's full rate (bench case eco_rate); each write in the base revision
# takes a slot, so that rate is the one the change is for.
[[goal]]
figure = "eco_lookup_rate"
value = "bench_eco_lookups / bench_eco_cycles"
min = 0.98

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and stitched after placement; functional mode holds scan_en and test_mode low"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mrl_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mrl_slice.sdc"]
vars = { MODE = "shift" }

# PORTS
# Slice outputs are registers that drive a neighbour's inputs across a
# channel of at most 12 um, so each side gets half the period; wr_ack is
# registered in the top's west strip after a long return wire.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "wr_ack"
modes = ["func"]
output_ns = [0.0, 0.7]
load_ff = 10
against = "mean"

[[timing.port]]
name = "wr_ack"
modes = ["shift"]
output_ns = [0.0, 7.0]
load_ff = 10
against = "mean"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"
