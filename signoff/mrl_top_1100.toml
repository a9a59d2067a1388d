include = ["signoff/mrl_top_1100.limits.toml", "signoff/mrl_top.bumps.toml"]
design = "designs/mrl_top_1100.json"
patience = 4

# THE 1.1 GHZ GRADE
# The base revision's top built again with clk at 909 ps on the grade's
# slice (make signoff-1100), in the grade's own build folder.
[files]
synth = "build/mrl_top_1100/results/asap7/mrl_top/base/1_2_yosys.v"
odb = "build/mrl_top_1100/results/asap7/mrl_top/base/6_final.odb"
gds = "build/mrl_top_1100/results/asap7/mrl_top/base/6_final.gds"

# DROP-IN
# The grade replaces the 1.0 GHz block in the same chip floorplan, so its
# outline, pins and pin order are those of base 1.1, whose floorplan the
# same run builds with the 1.0 GHz flow (make reference-1100).
[frozen]
start = "build/mrl_top_1100/results/asap7/mrl_top/reference/2_floorplan.odb"
keep = ["outline", "pins", "pin_order"]
reason = "the 1.1 GHz grade drops into base 1.1's place in the chip floorplan: same outline, pins and pin order"

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v"]

# The grade's routed slice's views (make views-slice in the grade's
# folder) and its whole sign-off run.
[[macro]]
name = "mrl_slice"
lef = "build/mrl_slice_1100/views/base/mrl_slice.lef"
gds = "build/mrl_slice_1100/views/base/mrl_slice.gds"
lib = { slow = "build/mrl_slice_1100/views/base/mrl_slice_WC.lib", fast = "build/mrl_slice_1100/views/base/mrl_slice_BC.lib", typical = "build/mrl_slice_1100/views/base/mrl_slice_TC.lib" }
report = "build/signoff/slice-1100/report.json"
model = ["rtl/mrl_slice.sv", "rtl/mrl_trie.sv", "rtl/mrl_trie_level.sv", "rtl/mrl_gate.sv", "rtl/mrl_vector.sv", "rtl/mrl_find_first.sv", "rtl/mrl_result.sv", "rtl/mrl_chain.sv", "rtl/mrl_write.sv", "rtl/mrl_sram_256x32.sv", "rtl/mrl_sram_128x64.sv", "rtl/mrl_sram_256x128.sv", "rtl/mrl_sram_256x64.sv", "rtl/mrl_clock_gate.sv"]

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
vars = { MODE = "func", CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/mrl_top.sdc"]
vars = { MODE = "shift", CLK_PERIOD_PS = "909" }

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
