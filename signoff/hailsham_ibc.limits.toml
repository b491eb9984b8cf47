kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.4
macro_mw.fakeram7_128x64 = 0.6

[timing]
max_delay_ns = 0.8888

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rcn_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pred_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "thru_in*"
modes = ["func"]
input_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "thru_out*"
modes = ["func"]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [-0.060, 0.060]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [-0.330, 0.330]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_hit_blocks_per_kcycle"
min = 995

[[goal]]
figure = "bench_mixed_blocks_per_kcycle"
min = 334

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# Outline fixed at RTL freeze: 52% utilization of the first full pass's 40,046 um2 of cells, taps
# and macros gives a core of about 304.0 x 253.3 um at 1.2:1; the die adds the core margin.
[[goal]]
figure = "die_area_um2"
min = 79000
max = 79900

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.18
max = 1.22

# Power recovery: the bench workload at the typical corner, with the macro power above, draws at
# most 128 mW (147.15 mW in release 1.4, of which 24.8 mW is the macros').
[[goal]]
figure = "power_mw"
max = 128
