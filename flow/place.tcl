source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_libraries
read_db $build/scan.odb
read_timing

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl

# REPAIR
# Port buffers, then slew, load and fan-out, which gives scan_en its buffer tree. Long wires are cut
# into repeated pieces here, since the through bus crosses the field in one cycle and the timing
# repair alone left some of its bits with too few repeaters. The stitched SI wires are new, so
# timing is repaired only after them.
estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length $max_wire_length
repair_timing -setup

# DETAILED PLACEMENT
# Legalisation moves some repeaters by up to 100 um, most likely those that the repair dropped over
# the SRAMs, which spoils the long hops across the field. A second repair from the legal places
# mends them, and a second legalisation then moves only the new cells.
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/place_paths.rpt

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
