include = "signoff/mrl_slice_1100.limits.toml"
design = "designs/mrl_slice_1100.json"

# THE 1.1 GHZ GRADE
# The base revision's slice built again with clk at 909 ps (make
# signoff-1100). The layout is the closure ECO's, on the base variant's
# synthesis, in the grade's own build folder.
[files]
synth = "build/mrl_slice_1100/results/asap7/mrl_slice/base/1_2_yosys.v"
odb = "build/mrl_slice_1100/results/asap7/mrl_slice/closure/6_final.odb"
gds = "build/mrl_slice_1100/results/asap7/mrl_slice/closure/6_final.gds"

# DROP-IN
# The grade replaces the 1.0 GHz slice in the same chip floorplan, so its
# outline, pins and pin order are those of base 1.1, whose floorplan the
# same run builds with the 1.0 GHz flow (make reference-1100).
[frozen]
start = "build/mrl_slice_1100/results/asap7/mrl_slice/reference/2_floorplan.odb"
keep = ["outline", "pins", "pin_order"]
reason = "the 1.1 GHz grade drops into base 1.1's place in the chip floorplan: same outline, pins and pin order"

# SLICE BENCH
# The top's bench sees the slice only through the top's pins, where a lookup
# of an empty slot leaves no trace. This bench drives the slice's own pins
# and judges them by the slice interface.
[[extra_bench]]
top = "mrl_slice_tb"
files = ["tb/mrl_slice_tb.sv"]
plusargs = ["+test=slice_ports"]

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
vars = { MODE = "func", CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/mrl_slice.sdc"]
vars = { MODE = "shift", CLK_PERIOD_PS = "909" }

# PORTS
# Slice outputs are registers that drive a neighbour's inputs across a
# channel of at most 12 um, so each side gets half the period (454.5 ps);
# wr_ack is registered in the top's west strip after a long return wire, and
# the slice keeps 300 ps for it, the top the rest (609 ps; specification,
# port budgets).
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "wr_ack"
modes = ["func"]
output_ns = [0.0, 0.609]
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
input_ns = [0.0, 0.4545]
output_ns = [0.0, 0.4545]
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
