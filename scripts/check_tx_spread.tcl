source [file dirname [info script]]/timing_setup.tcl

# The spread is the data arrival at a tx_data pin less the arrival of the tx_fclk rising edge at its
# pin, each from its own ideal edge, with nominal delays. The window is the pin's 330 ps less the
# duty cycle of core_clk (44.4 ps) and the clock uncertainty.
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0
set late_limit [expr {888.8 / 2 - 330 - 44.4 - 27}]
set early_limit [expr {-(888.8 / 2 - 330 - 44.4 - 8)}]

set latest -1e9
set earliest 1e9
set count 0
foreach port [get_ports {tx_data[*]}] {
    foreach min_max {max min} {
        set ends [find_timing_paths -to $port -path_delay $min_max]
        if {[llength $ends] != 1} {
            puts "no $min_max path to [get_full_name $port]"
            exit 1
        }
        set end [lindex $ends 0]
        # Path ends give seconds. A hold path's data come from the next launch edge.
        set data [expr {[$end data_arrival_time] * 1e12}]
        set clock [expr {[$end target_clk_delay] * 1e12}]
        if {$min_max eq "min"} {
            set data [expr {$data - 888.8}]
        }
        set spread [expr {$data - $clock}]
        if {$min_max eq "max"} {
            set latest [expr {max($latest, $spread)}]
        } else {
            set earliest [expr {min($earliest, $spread)}]
        }
    }
    incr count
}
if {$count != 72} {
    puts "expected 72 tx_data pins, found $count"
    exit 1
}

set pass [expr {$latest <= $late_limit && $earliest >= $early_limit}]
puts [format "%-34s %-20s %-22s %s" "tx_data spread d - c (ps, $corner)" \
    [format "%.1f to %.1f" $earliest $latest] [format "%.1f to %.1f" $early_limit $late_limit] \
    [expr {$pass ? "ok" : "MISS"}]]
exit [expr {$pass ? 0 : 1}]
