# CLOCKS
# Every clock is propagated, so that the netlist carries its insertion through the trees and the model
# through its arcs. No uncertainty is set, because the model holds none and it would only cancel.
set period 888.8
create_clock -name core_clk -period $period [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_lclk$lane -period $period [get_ports rx_lclk$lane]
}
set_propagated_clock [all_clocks]

# DERATES
# The model holds its port checks derated but its clock-to-output arcs at nominal delay. The block's
# derates therefore stand in both sessions, where they reach the model's arcs as the netlist's cells.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# PORT ENVIRONMENT
# 20 ps is an index of every slew axis in the model, so only the load is interpolated.
set_input_transition 20 [all_inputs]
set_load 10 [all_outputs]

# CORE PORTS
# Zero delays at the pins, so that a slack is the period less a requirement or a delay of the block.
set core_inputs [get_ports {cmd_valid cmd_data[*] rcn_valid rcn_data[*] rcn_pos[*] pred_ready reg_req \
    reg_write reg_addr[*] reg_wdata[*] thru_in[*] scan_en}]
set core_outputs [get_ports {cmd_ready rcn_ready pred_valid pred_data[*] pred_last pred_error reg_ack \
    reg_rdata[*] thru_out[*] tx_fclk tx_data[*]}]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay 0 -clock core_clk $core_inputs
set_output_delay 0 -clock core_clk $core_outputs

# LANE PORTS
foreach lane {0 1 2 3} {
    set chain [expr {16 + $lane}]
    set_input_delay 0 -clock rx_lclk$lane [get_ports "rx_data$lane\[*\]"]
    set_input_delay 0 -clock rx_lclk$lane -clock_fall [get_ports "scan_in\[$chain\]"]
    set_output_delay 0 -clock rx_lclk$lane [get_ports "scan_out\[$chain\]"]
}

# RESETS
# As in the block's constraints, which the model was written from.
set resets [get_ports {core_rst_n rx_rst_n*}]
set_max_delay $period -from $resets
set_false_path -hold -from $resets

# CROSSINGS
# The crossing bounds of the block's constraints are left out. They name their capturing clock with -to,
# which the model writer drops, so scan_en into the lane domains stands in the model as an ordinary path.
