kind = "block"
kit = "asap7"
cells = 40000

# 1.1 GHz grade of the slice: the base outline and pins, the clock at 909 ps

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"

# SRAM power scaled with the clock from 1.0 to 1.1 GHz
[power]
macro_mw.fakeram_256x128 = 2.2
macro_mw.fakeram7_128x64 = 1.1
macro_mw.fakeram7_256x32 = 1.1
macro_mw.fakeram_256x64 = 1.1

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline at 52% utilization (cells, taps and SRAMs over the core), near-square
[[goal]]
figure = "die_area_um2"
min = 35300
max = 38100
