kind = "block"
kit = "asap7"
cells = 20000

# 1.1 GHz grade of the top: the base outline and pins, the clock at 909 ps,
# port delays unchanged in time

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"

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

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10
against = "mean"

[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
against = "mean"

[[timing.port]]
name = "reg_write"
modes = ["func"]
input_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
against = "mean"

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
against = "mean"

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
against = "mean"

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 1.8]
load_ff = 4
against = "mean"

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 1.8]
load_ff = 4
against = "mean"

[[goal]]
figure = "lookup_slot_use"
value = "(bench_lookups + bench_table_writes) / bench_window_cycles"
min = 1.0

[[goal]]
figure = "bench_window_cycles"
min = 2000

[[goal]]
figure = "bench_latency_cycles"
max = 26
