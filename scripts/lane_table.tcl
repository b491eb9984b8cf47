source [file dirname [info script]]/timing_setup.tcl

# One row per receive lane at the loaded corner: the worst setup and hold slack of the paths that
# the lane clock captures, and its clock insertion and skew at nominal delays. Slack keeps the
# derates of the constraints.
proc worst {clock min_max} {
    set ends [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 \
        -to [get_clocks $clock]]
    if {[llength $ends] == 0} {
        puts "$clock: no $min_max path"
        exit 1
    }
    # Path ends give seconds.
    return [expr {[[lindex $ends 0] slack] * 1e12}]
}

set rows {}
foreach lane {0 1 2 3} {
    set clock rx_lclk$lane
    lappend rows [list $lane [worst $clock max] [worst $clock min]]
}

set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0

puts [format "%-6s %-8s %12s %12s %15s %10s" lane corner "setup (ps)" "hold (ps)" "insertion (ps)" "skew (ps)"]
foreach row $rows {
    lassign $row lane setup hold
    set pins [all_registers -clock rx_lclk$lane -clock_pins -edge_triggered]
    if {[llength $pins] == 0} {
        puts "rx_lclk$lane: no register clock pins found"
        exit 1
    }
    set earliest 1e9
    set latest -1e9
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {$value eq "" || ![string is double $value]} {
            puts "rx_lclk$lane: no arrival at [get_full_name $pin]"
            exit 1
        }
        set earliest [expr {min($earliest, $value)}]
        set latest [expr {max($latest, $value)}]
    }
    puts [format "%-6s %-8s %12.1f %12.1f %15.1f %10.1f" $lane $corner $setup $hold $latest [expr {$latest - $earliest}]]
}
