source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_corner_libraries
read_db $build/eco.odb
set ::clock_tree_built 1
read_timing

set final $build/final
file mkdir $final

# LAYOUT AND NETLIST
# The DEF is written ahead of extraction, which drops the router's patches.
write_def $final/hailsham_ibc.def
write_verilog $final/hailsham_ibc.v

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $final/hailsham_ibc.spef
read_spef $final/hailsham_ibc.spef
write_sdc $final/hailsham_ibc.sdc

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $build/final_paths.rpt
