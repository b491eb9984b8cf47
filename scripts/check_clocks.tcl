source [file dirname [info script]]/timing_setup.tcl

# Latency and skew are nominal: the derates are taken off, since OCV is already in the slack.
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0

set misses 0
proc report {name value limit pass} {
    puts [format "%-34s %-12s %-16s %s" $name $value $limit [expr {$pass ? "ok" : "MISS"}]]
    if {!$pass} {
        incr ::misses
    }
}

# TREES
# Every register and SRAM clock pin of a clock counts, at the rising edge.
set limits {core_clk {350 80} rx_lclk0 {120 25} rx_lclk1 {120 25} rx_lclk2 {120 25} rx_lclk3 {120 25}}
dict for {clock limit} $limits {
    lassign $limit insertion_limit skew_limit
    set pins [all_registers -clock $clock -clock_pins -edge_triggered]
    if {[llength $pins] == 0} {
        puts "$clock: no register clock pins found"
        exit 1
    }
    set earliest 1e9
    set latest -1e9
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {$value eq "" || ![string is double $value]} {
            puts "$clock: no arrival at [get_full_name $pin]"
            exit 1
        }
        set earliest [expr {min($earliest, $value)}]
        set latest [expr {max($latest, $value)}]
    }
    puts "$clock: [llength $pins] clock pins, latency [format %.1f $earliest] to [format %.1f $latest] ps ($corner)"
    report "$clock insertion (ps)" [format %.1f $latest] "at most $insertion_limit" [expr {$latest <= $insertion_limit}]
    report "$clock skew (ps)" [format %.1f [expr {$latest - $earliest}]] "at most $skew_limit" \
        [expr {$latest - $earliest <= $skew_limit}]
}

if {$misses} {
    puts "clock check: $misses misses"
    exit 1
}
puts "clock check: all figures within limits"
