# CLOCK
create_clock -name core_clk -period 888.8 [get_ports clk]

# Every input is a register output or a port of the block, and the output ends at a register.
set_input_delay 400 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 100 -clock core_clk [all_outputs]
