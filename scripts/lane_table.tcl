source [file dirname [info script]]/timing_setup.tcl

# One row per receive lane at the loaded corner: the worst setup and hold slack of the paths from
# the lane's data pins and of every path that the lane clock captures, and its clock insertion and
# skew at nominal delays. Slack keeps the derates of the constraints.
proc worst {min_max args} {
    set ends [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {[llength $ends] == 0} {
        puts "no $min_max path $args"
        exit 1
    }
    # Path ends give seconds. There is one for each path group, and a crossing with a maximum delay
    # forms a group of its own, so the least of them is taken.
    set slack 1e30
    foreach end $ends {
        set slack [expr {min($slack, [$end slack] * 1e12)}]
    }
    return $slack
}

set rows {}
foreach lane {0 1 2 3} {
    set pins [get_ports "rx_data$lane\[*\]"]
    set clock [get_clocks rx_lclk$lane]
    lappend rows [list $lane [worst max -from $pins] [worst min -from $pins] [worst max -to $clock] \
        [worst min -to $clock]]
}

set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0

puts [format "%-6s %-8s %16s %15s %12s %12s %15s %10s" lane corner "pin setup (ps)" "pin hold (ps)" \
    "setup (ps)" "hold (ps)" "insertion (ps)" "skew (ps)"]
foreach row $rows {
    lassign $row lane pin_setup pin_hold setup hold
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
    puts [format "%-6s %-8s %16.1f %15.1f %12.1f %12.1f %15.1f %10.1f" $lane $corner $pin_setup $pin_hold \
        $setup $hold $latest [expr {$latest - $earliest}]]
}
