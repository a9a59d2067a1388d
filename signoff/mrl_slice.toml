include = "signoff/mrl_slice.limits.toml"
design = "designs/mrl_slice.json"

# The layout is the closure ECO's, on the base variant's synthesis.
[files]
synth = "build/mrl_slice/results/asap7/mrl_slice/base/1_2_yosys.v"
odb = "build/mrl_slice/results/asap7/mrl_slice/closure/6_final.odb"
gds = "build/mrl_slice/results/asap7/mrl_slice/closure/6_final.gds"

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
