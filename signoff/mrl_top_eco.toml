include = ["signoff/mrl_top.limits.toml", "signoff/mrl_top.bumps.toml"]
name = "mrl_top_eco"
design = "designs/mrl_top_eco.json"
patience = 4

[files]
synth = "build/eco/mrl_top/results/asap7/mrl_top/eco/1_2_yosys.v"
odb = "build/eco/mrl_top/results/asap7/mrl_top/eco/6_final.odb"
gds = "build/eco/mrl_top/results/asap7/mrl_top/eco/6_final.gds"

# LATE CHANGE
# The revision is the base revision's routed top, changed by the ECO
# scripts (make eco-layout-top: flow/scripts/eco_patch.py, eco_patch.tcl,
# eco_setup.tcl, then the closure ECO stage). Macros, pins, outline, the
# existing cells' places and the clock tree stay as they are; the cells that
# the change removes or adds in the dispatch unit (u_dispatch), and the dead
# gates swept after it, are the exceptions below. The power grid is special
# wiring that no ECO stage touches; the grid and drc checks judge it.
[frozen]
start = "build/mrl_top/results/asap7/mrl_top/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_3309_",
    "_3310_",
    "_3311_",
    "_3313_",
    "_3314_",
    "_3315_",
    "_3316_",
    "_3317_",
    "_3318_",
    "_3319_",
    "_3320_",
    "_3321_",
    "_3322_",
    "_3323_",
    "_3324_",
    "_3329_",
    "_3330_",
    "_3331_",
    "_3336_",
    "_3337_",
    "_3338_",
    "_3339_",
    "_5411_",
    "_5412_",
    "_5413_",
    "_5414_",
    "_5415_",
    "_5417_",
    "_5418_",
    "_5426_",
    "_5427_",
    "_5432_",
    "u_dispatch.stall_taken$_SDFF_PP0_",
]
reason = "the late change rebuilds the dispatch unit's slot and acknowledge logic and the register core's done, busy and state logic: flow/scripts/eco_patch.py sweeps the 32 cells that only the replaced logic loaded, and adds the stall_taken register on the leaf and scan chain of the dispatch unit's registers"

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

[[macro]]
name = "mrl_slice"
lef = "build/eco/mrl_slice/views/eco/mrl_slice.lef"
gds = "build/eco/mrl_slice/views/eco/mrl_slice.gds"
lib = { slow = "build/eco/mrl_slice/views/eco/mrl_slice_WC.lib", fast = "build/eco/mrl_slice/views/eco/mrl_slice_BC.lib", typical = "build/eco/mrl_slice/views/eco/mrl_slice_TC.lib" }
report = "build/signoff/slice-eco-full/report.json"
model = ["build/eco/rtl/mrl_slice.sv", "build/eco/rtl/mrl_trie.sv", "build/eco/rtl/mrl_trie_level.sv", "build/eco/rtl/mrl_gate.sv", "build/eco/rtl/mrl_vector.sv", "build/eco/rtl/mrl_find_first.sv", "build/eco/rtl/mrl_result.sv", "build/eco/rtl/mrl_chain.sv", "build/eco/rtl/mrl_write.sv", "build/eco/rtl/mrl_sram_256x32.sv", "build/eco/rtl/mrl_sram_128x64.sv", "build/eco/rtl/mrl_sram_256x128.sv", "build/eco/rtl/mrl_sram_256x64.sv", "build/eco/rtl/mrl_clock_gate.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and stitched after placement; functional mode holds scan_en and test_mode low"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mrl_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mrl_top.sdc"]
vars = { MODE = "shift" }

# PORTS
# The locked limits give the request, result and register-port budgets;
# these add the scan, test and reset pins and the shift mode.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "reg_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "reg_rst_n"
input_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 1.6]
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 4

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.5]
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in[8]"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 4

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["req_grp[28]", "req_grp[29]", "req_grp[30]", "req_grp[31]"]
reason = "group bits 31:28 are never examined: the parser sends only class D groups (specification, rules and the lookup)"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regcore.busy", "u_regcore.done", "u_regport.port_req"]
reason = "the busy and done levels enter two-stage synchronizers in reg_clk, and the held request level port_req one in clk (specification, register port)"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_reset_sync.clear_stage"]
reason = "reg_rst_n clears the register port's reset synchronizer asynchronously and is released on reg_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.clear_stage"]
reason = "rst_n clears the core's reset synchronizer asynchronously and is released on clk"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot"]
to = ["u_regport.reg_rdata"]
reason = "the counter snapshot is steady once the core has raised done, and reg_rdata loads it only after done has passed the reg_clk synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_write", "u_regport.held_wdata", "u_regport.held_addr"]
to = ["u_regcore.command_write", "u_regcore.command_data", "u_regcore.command_addr"]
reason = "the held command is steady while port_req is high, and the core copies it only after port_req has passed the clk synchronizer"
