# CLOCKS
set period 888.8

create_clock -name core_clk -period $period [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_lclk$lane -period $period [get_ports rx_lclk$lane]
}

# The forwarded transmit clock is core_clk inverted behind the north-edge clock gate.
create_generated_clock -name tx_fclk -source [get_ports core_clk] -master_clock core_clk \
    -divide_by 1 -invert [get_ports tx_fclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Lane clock duty cycle
# The lane clocks may run at 45 to 55 percent duty, so their falling edge can move by 44.44 ps either
# way. The half-period paths into and out of the falling-edge capture flops carry that on top of the
# ordinary uncertainty.
set duty_shift 44.44
foreach lane {0 1 2 3} {
    set clock [get_clocks rx_lclk$lane]
    set_clock_uncertainty -rise_from $clock -fall_to $clock -setup [expr {27 + $duty_shift}]
    set_clock_uncertainty -rise_from $clock -fall_to $clock -hold [expr {8 + $duty_shift}]
    set_clock_uncertainty -fall_from $clock -rise_to $clock -setup [expr {27 + $duty_shift}]
    set_clock_uncertainty -fall_from $clock -rise_to $clock -hold [expr {8 + $duty_shift}]
}

# MODE
# Scan enable is left free in the layout flow, so that shift paths get hold repair there. Sign-off
# holds it low, its value in functional operation.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are typical only, so their own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# CORE PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set command_in [get_ports {cmd_valid cmd_data[*]}]
set command_out [get_ports cmd_ready]
set_input_delay {*}$outside -max 400 $command_in
set_input_delay {*}$outside -min 0 $command_in
set_output_delay {*}$outside -max 400 $command_out
set_output_delay {*}$outside -min 0 $command_out

set recon_in [get_ports {rcn_valid rcn_data[*] rcn_pos[*]}]
set recon_out [get_ports rcn_ready]
set_input_delay {*}$outside -max 350 $recon_in
set_input_delay {*}$outside -min 0 $recon_in
set_output_delay {*}$outside -max 350 $recon_out
set_output_delay {*}$outside -min 0 $recon_out

set prediction_in [get_ports pred_ready]
set prediction_out [get_ports {pred_valid pred_data[*] pred_last pred_error}]
set_input_delay {*}$outside -max 445 $prediction_in
set_input_delay {*}$outside -min 0 $prediction_in
set_output_delay {*}$outside -max 445 $prediction_out
set_output_delay {*}$outside -min 0 $prediction_out

set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 320 $register_in
set_input_delay {*}$outside -min 0 $register_in
set_output_delay {*}$outside -max 320 $register_out
set_output_delay {*}$outside -min 0 $register_out

set_input_delay {*}$outside -max 480 [get_ports {thru_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {thru_in[*]}]
set_output_delay {*}$outside -max 480 [get_ports {thru_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {thru_out[*]}]

# SCAN PORTS
# The scan ports are idle in this mode, but the chains are timed here as well, so that the layout
# gives them hold repair. Scan enable arrives with the clock edge, which keeps its tree into the lane
# domains inside the crossing bound, and the chains get half a period at their pins. Chains 0 to 15
# run on core_clk and chains 16 to 19 on the lane clocks.
set scan_budget [expr {$period / 2}]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
    set_input_delay {*}$outside -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# A lane chain starts on a falling-edge capture flop, so its input counts from the falling edge.
# Like the core ports, they count from the mean arrival of their lane clock at the port registers.
foreach lane {0 1 2 3} {
    set chain [expr {16 + $lane}]
    set lane_outside [at_mean_arrival rx_lclk$lane]
    set_input_delay {*}$lane_outside -clock_fall -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$lane_outside -clock_fall -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$lane_outside -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$lane_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# RECEIVE LANES
# Each bit is edge-aligned to its lane clock within 60 ps at the pins.
foreach lane {0 1 2 3} {
    set_input_delay -clock rx_lclk$lane -max 60 [get_ports "rx_data$lane\[*\]"]
    set_input_delay -clock rx_lclk$lane -min -60 [get_ports "rx_data$lane\[*\]"]
}

# TRANSMIT LANE
# The frame store needs each bit from 330 ps before to 330 ps after the rising edge of tx_fclk. That
# edge is the falling edge of core_clk, whose duty cycle of 45 to 55 percent moves it by 44 ps, so the
# window is widened by 44 ps on both sides.
set_output_delay -clock tx_fclk -max [expr {330 + 44}] [get_ports {tx_data[*]}]
set_output_delay -clock tx_fclk -min [expr {-330 - 44}] [get_ports {tx_data[*]}]

# CROSSINGS
foreach lane {0 1 2 3} {
    # Elastic buffer pointers, data qualified by them and lane reset status go through two-flop
    # synchronizers into core_clk, so one period bounds their skew and hold does not apply.
    set_max_delay $period -ignore_clock_latency -from [get_clocks rx_lclk$lane] -to [get_clocks core_clk]
    # Same crossing as above, hold side.
    set_false_path -hold -from [get_clocks rx_lclk$lane] -to [get_clocks core_clk]

    # Read pointers and the reset handshake go back through synchronizers in the lane domain.
    set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_lclk$lane]
    # Same crossing as above, hold side.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_lclk$lane]
}

# ASYNCHRONOUS RESETS
# The reset pins are asynchronous and are synchronized in each domain that they reach, so they are
# bounded to one period and have no hold check.
set_max_delay $period -from [get_ports {core_rst_n rx_rst_n*}]
# Same reset inputs as above, hold side.
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n*}]
