source [file dirname [info script]]/../flow/settings.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set files [expr {$corner eq "fast" ? $fast_liberty_files : $liberty_files}]

foreach file $lef_files {
    read_lef $file
}
foreach file $files {
    read_liberty $file
}
read_verilog $::env(NETLIST)
link_design hailsham_ibc
read_spef $::env(SPEF)

# Only the project's own constraints read the flag; a hand-off SDC must time the same without it.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# SLACK TABLE
# One row for the whole block, one for the paths through the SRAMs, one for each capturing clock and
# one for each port, in ps, so that a budget moved on one port shows even where it does not set the
# block's worst path.
proc worst {min_max args} {
    set ends [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {[llength $ends] == 0} {
        return none
    }
    # Path ends give seconds.
    set slack 1e30
    foreach end $ends {
        set slack [expr {min($slack, [$end slack] * 1e12)}]
    }
    return [format %.2f $slack]
}

# A port's own slack is the worst of the paths from or to it. A port with no timed cell pin on its
# net (left open, or held by case analysis) counts as an endpoint with no check, for which the timer
# gives a slack against a required time of zero, so it is "none" here. The net carries the port's
# name in the netlist.
proc port_slack {port min_max} {
    set timed 0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]] {
        set value [get_property $pin slack_$min_max]
        if {[string is double -strict $value] && abs($value) < 1e20} {
            set timed 1
            break
        }
    }
    if {!$timed} {
        return none
    }
    set value [get_property $port slack_$min_max]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        error "no slack_$min_max on [get_full_name $port]: '$value'"
    }
    return [format %.2f $value]
}

set rows 0
puts "slack block [worst max] [worst min]"
incr rows

# The SRAM views are typical only, so their paths are listed apart.
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *]]
if {[llength $sram_pins] == 0} {
    error "no SRAM pins found"
}
puts "slack sram [worst max -through $sram_pins] [worst min -through $sram_pins]"
incr rows
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    puts "slack clock:$clock [worst max -to [get_clocks $clock]] [worst min -to [get_clocks $clock]]"
    incr rows
}
set ports [lmap port [get_ports *] { list [get_full_name $port] $port }]
foreach entry [lsort -dictionary -index 0 $ports] {
    lassign $entry name port
    puts "slack port:$name [port_slack $port max] [port_slack $port min]"
    incr rows
}
puts "slack table: $rows rows ($corner)"
