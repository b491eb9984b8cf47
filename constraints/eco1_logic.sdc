# CLOCK
create_clock -name core_clk -period 888.8 [get_ports clk]
set_clock_uncertainty 27 [get_clocks core_clk]

# INPUTS
# Arrivals as in the base layout: register port and command pins behind their 320 ps and 400 ps
# budgets and a port buffer, flops at their clock-to-output delay, and the base's read data at its
# latest arrival with 100 ps of its slack left.
set register_port [get_ports {reg_req reg_write reg_addr[*] reg_wdata0}]
set command_port [get_ports {offset_x[*] offset_y[*] vector_x[*] vector_y[*]}]
set base_read [get_ports {rdata_next_base[*]}]
set flops [delete_from_list [all_inputs] [concat [get_ports clk] $register_port $command_port $base_read]]

set_input_delay 360 -clock core_clk $register_port
set_input_delay 440 -clock core_clk $command_port
set_input_delay 80 -clock core_clk $flops
set_input_delay 700 -clock core_clk $base_read
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]

# OUTPUTS
# The read-data flops take their clock about 30 ps before the mean, and their setup is 37 ps.
set_output_delay 100 -clock core_clk [all_outputs]
set_load 2 [all_outputs]
