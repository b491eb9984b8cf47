include = "signoff/hailsham_ibc.limits.toml"
design = "eco/design.json"

# The timing audit walks every one of the 1,900 ports on 100,000 cells, which takes longer than an
# hour at the default time-outs.
patience = 5

# Release 1.4: release 1.3 with ECO 1, made by flow/eco1.tcl on the base's final database.
[vars]
build = "build/hailsham_ibc_eco1"
base = "build/hailsham_ibc"

[files]
synth = "$build/synth.v"
def = "$build/final/hailsham_ibc.def"
gds = "$build/final/hailsham_ibc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports are idle in functional operation; they get half a period on the clock of their chain.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into 20 chains after the floorplan, and the ECO's flops join the 16 core_clk chains"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.stage1", "u_link.g_lane[*].u_lane.u_core_reset_sync.u_sync.stage1"]
reason = "core reset pin, asserted asynchronously and released through a synchronizer in core_clk and in each lane domain"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n*"]
to = ["u_link.g_lane[*].u_lane.u_lane_reset_sync.u_sync.stage1"]
reason = "lane reset pins, each released through a synchronizer in its lane clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.g_lane[*].u_lane.held", "u_link.g_lane[*].u_lane.write_pointer", "u_link.g_lane[*].u_lane.write_reset", "u_link.u_merge.acknowledge"]
reason = "lane reset status, Gray-coded elastic buffer write pointer and pointer reset into core_clk, and the core's acknowledge back into each lane, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_link.g_lane[*].u_lane.buffer"]
to = ["u_link.u_merge.head_beat"]
reason = "elastic buffer words are read in core_clk only at entries that the synchronized Gray write pointer has passed, so a word is stable for a full period before it is read"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cmd_data[0]", "cmd_data[1]", "cmd_data[2]", "cmd_data[3]", "cmd_data[4]", "cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]", "cmd_data[12]", "cmd_data[13]", "cmd_data[14]"]
reason = "no command kind reads bits 14:0: bit 14 is the last-PU flag, which changes no prediction, and bits 13:0 are unused in every kind"

[[allow]]
what = "unread_input"
names = ["reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has bits 15:13 or 31:29; PIC_SIZE takes its 13-bit width and height from bits 12:0 and 28:16"

[[allow]]
what = "unread_input"
names = ["rx_data2[33]", "rx_data3[32]", "rx_data3[33]"]
reason = "the tag slices of lanes 2 and 3 above bit 4 of the 8-bit tag; a return's entry needs 4 bits and an acknowledgment index 5"

# ECO
# The base's routed layout, which the ECO stage only adds to.
[frozen]
start = "$base/final/hailsham_ibc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 1 adds the first-illegal-unit capture to the routed layout of release 1.3: its flops (u_intake.u_capture), and its gates, tap buffers and repair buffers (eco1_*), are new cells on free sites, and no base cell moves"

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "nets_rerouted"
max = 2000
