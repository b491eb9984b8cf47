source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_corner_libraries
read_db $build/cts.odb
set ::clock_tree_built 1
read_timing

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The route must end without overflow: global_route stops with an error otherwise, and the
# congestion report tells where.
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Setup repair may take out the buffer of an input port whose load it moves. Such ports get a new
# one, because sign-off wants a buffer between every port and the logic.
buffer_ports -inputs
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/global_route.odb

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# ANTENNAS
# The kit states no antenna rules, so both steps normally find nothing. They stay in so that a
# change of kit or rules is caught here.
check_antennas
repair_antennas
check_antennas

# FILL
filler_placement $filler_cells
check_placement

# SUPPLY PINS
# Tree, repair, port and fill cells came after the power grid, so their supply pins are joined now.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_db $build/routed.odb
