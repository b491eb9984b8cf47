source [file dirname [info script]]/../flow/settings.tcl

set corner $::env(CORNER)
set side $::env(SIDE)

# DESIGN
read_lef [lindex $lef_files 0]
if {$side eq "netlist"} {
    foreach file [lrange $lef_files 1 end] {
        read_lef $file
    }
    foreach file [expr {$corner eq "fast" ? $fast_liberty_files : $liberty_files}] {
        read_liberty $file
    }
    read_verilog $::env(NETLIST)
    # The netlist is its own top. Under a wrapper linked with -hier, read_spef -path left the port nets
    # without parasitics, which moved clock-to-output delays by up to 40 ps.
    link_design hailsham_ibc
    read_spef $::env(SPEF)
} elseif {$side eq "model"} {
    read_lef $::env(LEF)
    read_liberty $::env(MODEL)
    read_verilog $::env(TOP)
    link_design views_compare_top
} else {
    error "SIDE is '$side', not netlist or model"
}
set_cmd_units -time ps
read_sdc $::env(SDC)

# SLACK TABLE
# One row for each port that is not a clock, with its setup and hold slack for a rising and a falling
# edge at the pin. The clock ports are left out, because their insertion is inside every other row.
proc value {text} {
    if {![string is double -strict $text] || abs($text) > 1e20} {
        return none
    }
    return [format %.2f $text]
}

# A port counts as timed if a pin on its net has a slack. An open input otherwise reads as zero slack
# in the netlist, and a port that reaches cells but has none means that the constraints missed it.
proc port_timed {port} {
    global side
    set pins [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]
    foreach pin $pins {
        set setup [value [get_property $pin slack_max]]
        set hold [value [get_property $pin slack_min]]
        if {$setup ne "none" || $hold ne "none"} {
            return 1
        }
    }
    if {$side eq "netlist" && [llength $pins]} {
        error "[get_full_name $port] reaches [llength $pins] pins but has no slack"
    }
    return 0
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set rows 0
set ports [lmap port [get_ports *] { list [get_full_name $port] $port }]
foreach entry [lsort -dictionary -index 0 $ports] {
    lassign $entry name port
    if {$name in $clock_ports} {
        continue
    }
    set values {}
    set timed [port_timed $port]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend values [expr {$timed ? [value [get_property $port $property]] : "none"}]
    }
    puts "row port $name [get_property $port direction] [join $values]"
    incr rows
}

# DOMAIN ROWS
# These inputs reach several clock domains, where the port's own slack shows only the worst one, so
# each capturing clock gets a row of its own.
proc worst {min_max from clock} {
    set ends [find_timing_paths -path_delay $min_max -from $from -to [get_clocks $clock] \
        -group_path_count 1 -endpoint_path_count 1]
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

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach name {scan_en core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3} {
    set port [get_ports $name]
    foreach clock $clocks {
        puts "row domain $name>$clock input [worst max $port $clock] [worst min $port $clock]"
        incr rows
    }
}
puts "rows: $rows ($side, $corner)"
