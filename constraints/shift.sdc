# CLOCKS
# The tester drives every clock pin at 100 MHz while the chains shift.
set period 10000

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

# MODE
# Sign-off holds scan enable high, so that the chains are timed as they shift. The layout flow reads
# only the functional constraints.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 1 [get_ports scan_en]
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

# PORTS
# Every port gets the tester's 2 ns, against the clock of the registers behind it.
set budget 2000
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set core_in [get_ports {cmd_valid cmd_data[*] rcn_valid rcn_data[*] rcn_pos[*] pred_ready \
    reg_req reg_write reg_addr[*] reg_wdata[*] thru_in[*] scan_en}]
set core_out [get_ports {cmd_ready rcn_ready pred_valid pred_data[*] pred_last pred_error \
    reg_ack reg_rdata[*] thru_out[*]}]
set_input_delay {*}$outside -max $budget $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max $budget $core_out
set_output_delay {*}$outside -min 0 $core_out

# Chains 0 to 15 run on core_clk and chains 16 to 19 on the lane clocks.
for {set chain 0} {$chain < 16} {incr chain} {
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
foreach lane {0 1 2 3} {
    set chain [expr {16 + $lane}]
    set lane_outside [at_mean_arrival rx_lclk$lane]
    set_input_delay {*}$lane_outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$lane_outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$lane_outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$lane_outside -min 0 [get_ports "scan_out\[$chain\]"]
    set_input_delay {*}$lane_outside -max $budget [get_ports "rx_data$lane\[*\]"]
    set_input_delay {*}$lane_outside -min 0 [get_ports "rx_data$lane\[*\]"]
}

set_output_delay -clock tx_fclk -max $budget [get_ports {tx_data[*]}]
set_output_delay -clock tx_fclk -min 0 [get_ports {tx_data[*]}]

# CROSSINGS
foreach lane {0 1 2 3} {
    # Lane and core registers meet only through synchronizers, whose capture the tester masks, so the
    # crossings keep the functional bound of 888.8 ps and have no hold check.
    set_max_delay 888.8 -ignore_clock_latency -from [get_clocks rx_lclk$lane] -to [get_clocks core_clk]
    # Same crossing as above, hold side.
    set_false_path -hold -from [get_clocks rx_lclk$lane] -to [get_clocks core_clk]
    # Same synchronizers, from core_clk into the lane.
    set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_lclk$lane]
    # Same crossing as above, hold side.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_lclk$lane]
}

# ASYNCHRONOUS RESETS
# The reset pins are asynchronous and are synchronized in each domain that they reach, so they are
# bounded to 888.8 ps and have no hold check.
set_max_delay 888.8 -from [get_ports {core_rst_n rx_rst_n*}]
# Same reset inputs as above, hold side.
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n*}]
