include = "signoff/mrl_slice.limits.toml"
name = "mrl_slice_eco"
design = "designs/mrl_slice_eco.json"

[files]
synth = "build/eco/mrl_slice/results/asap7/mrl_slice/eco/1_2_yosys.v"
odb = "build/eco/mrl_slice/results/asap7/mrl_slice/eco/6_final.odb"
gds = "build/eco/mrl_slice/results/asap7/mrl_slice/eco/6_final.gds"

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
