include = ["signoff/mrl_top.limits.toml", "signoff/mrl_top.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/mrl_top/results/asap7/mrl_top/base/1_2_yosys.v"
odb = "build/mrl_top/results/asap7/mrl_top/base/6_final.odb"
gds = "build/mrl_top/results/asap7/mrl_top/base/6_final.gds"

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
sdc = ["constraints/mrl_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mrl_top.sdc"]
vars = { MODE = "shift" }
