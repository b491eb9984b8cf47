source [file dirname [info script]]/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]

# DESIGN
# The open timer cannot read the layout database, so the model is written from the final netlist
# and SPEF, the same pair that flat timing reads. One corner a session, as in flow/views.tcl.
set corner $::env(CORNER)
foreach file $lef_files {
    read_lef $file
}
foreach file [expr {$corner eq "fast" ? $fast_liberty_files : $liberty_files}] {
    read_liberty $file
}
read_verilog $build/final/hailsham_ibc.v
link_design hailsham_ibc
read_spef $build/final/hailsham_ibc.spef

# MODEL CONSTRAINTS
# The clocks, derates and exceptions of the constraints, without drivers, loads and port delays.
# The writer counts an output load twice, once in the delay it measures at the pin and again along
# the load axis of the table, so no load may stand at the outputs while it runs.
set views $build/views
file mkdir $views
set source [open $constraints r]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set copy [open $views/model_open_$corner.sdc w]
foreach line [split $text "\n"] {
    if {![regexp {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay|source)\s} $line]
        && ![regexp {at_mean_arrival|create_generated_clock} $line]} {
        puts $copy $line
    }
}
close $copy

set ::clock_tree_built 1
read_sdc $views/model_open_$corner.sdc
set_cmd_units -time ps -capacitance fF

# The model's checks and clock-to-output arcs are scalars or tables in load only, so they hold
# the timing of one input transition, the one that the hand-off SDC's driver gives.
set model_transition 20.0
set_input_transition $model_transition [all_inputs]

set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$views/hailsham_ibc_${corner}_open.lib"}]
write_timing_model -library_name hailsham_ibc_$corner $model

# DERATED CHECKS
# The writer sets the derates aside and measures every arc at nominal delay. That suits the
# clock-to-output arcs, which the SoC derates as its own cells, but a setup or hold margin folds in
# the clock insertion, and the SoC cannot derate it. Each margin is therefore measured again here
# with the derates, from an ideal launch at the pin that no exception of the constraints names.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
create_clock -name model_launch -period [get_property [get_clocks core_clk] period]
set launch_ports {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend launch_ports $port
    }
}
set_input_delay 0 -clock model_launch $launch_ports

proc margin {port input_rf clock check} {
    lassign [split $check _] role edge
    set edge [string map {rising rise falling fall} $edge]
    set min_max [expr {$role eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -${input_rf}_from [get_ports $port] -${edge}_to [get_clocks $clock] \
        -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
    set worst {}
    foreach end $ends {
        if {![$end is_check] && ![$end is_path_delay]} {
            continue
        }
        # Path ends give seconds. The launch can fall a period after the edge at zero.
        set launch [[[$end path] start_path] arrival]
        set data [expr {([$end data_arrival_time] - $launch) * 1e12}]
        set latency [expr {[$end target_clk_delay] * 1e12}]
        set library [expr {[$end margin] * 1e12}]
        set value [expr {$role eq "setup" ? $data - $latency + $library : $latency - $data + $library}]
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

set source [open $model r]
set lines [split [read $source] "\n"]
close $source
set patched 0
set kept 0
set check ""
set output {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set check ""
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : ((setup|hold)_(rising|falling));} $line -> check]} {
    } elseif {[regexp {^\s*timing_type} $line]} {
        set check ""
    } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> input_rf]} {
    } elseif {$check ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head old tail]} {
        set new [margin $pin $input_rf $related $check]
        if {$new eq ""} {
            incr kept
        } else {
            set line "$head[format %.5f $new]$tail"
            incr patched
        }
    }
    lappend output $line
}
puts "model $corner: $patched check values derated, $kept with no path kept at nominal"

# CLOCK-TO-OUTPUT ARCS
# The writer puts the latest arrival of an output into both path types, and the load axis of its
# tables is that of the driving cell alone, without the wire between the cell and a load at the pin.
# Each table is therefore shifted to the arrival at nominal delay with the hand-off load, and a copy
# shifted to the earliest arrival is added, which the timer takes for early paths as the smaller.
# The copy carries an sdf_cond, so that a reader keeps it apart from the first.
unset_timing_derate
set model_load 10.0                    ;# the constraints' load at every output
set_load $model_load [all_outputs]
set_output_delay 0 -clock model_launch [all_outputs]

proc arrival {clock clock_rf port output_rf min_max} {
    set ends [find_timing_paths -${clock_rf}_from [get_clocks $clock] -${output_rf}_to [get_ports $port] \
        -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
    # The launching edge is found from the clock's waveform, since every clock-to-output delay of the
    # block is under one period.
    set period [get_property [get_clocks $clock] period]
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    set edge [sta::time_sta_ui [lindex $waveform [expr {$clock_rf eq "rise" ? 0 : 1}]]]
    set worst {}
    foreach end $ends {
        if {![$end is_output_delay]} {
            continue
        }
        set delay [expr {fmod([$end data_arrival_time] * 1e12 - $edge, $period)}]
        if {$delay < 0} {
            set delay [expr {$delay + $period}]
        }
        if {$worst eq "" || ($min_max eq "max" ? $delay > $worst : $delay < $worst)} {
            set worst $delay
        }
    }
    return $worst
}

# Linear in load, and extrapolated past the ends, as the timer reads a table.
proc table_at {axis values load} {
    if {[llength $axis] < 2} {
        return [lindex $values 0]
    }
    set last [expr {[llength $axis] - 2}]
    set index 0
    while {$index < $last && $load > [lindex $axis [expr {$index + 1}]]} {
        incr index
    }
    lassign [lrange $axis $index [expr {$index + 1}]] low high
    lassign [lrange $values $index [expr {$index + 1}]] first second
    return [expr {$first + ($second - $first) * ($load - $low) / ($high - $low)}]
}

# One table of a timing group as {start end axis values}, lines counted in the group.
proc find_table {group name} {
    set start [lsearch -regexp $group "^\\s*${name}\\("]
    if {$start < 0} {
        return {}
    }
    set end [lsearch -start $start -exact $group "        \}"]
    set axis {}
    set values {}
    for {set line $start} {$line < $end} {incr line} {
        set text [lindex $group $line]
        if {[regexp {index_1\("([^"]+)"\)} $text -> numbers]} {
            set axis [lmap number [split $numbers ,] { string trim $number }]
        } elseif {[regexp {values\("([^"]+)"\)} $text -> numbers]} {
            set values [lmap number [split $numbers ,] { string trim $number }]
        }
    }
    return [list $start $end $axis $values]
}

proc shifted_table {group name target anchor} {
    lassign [find_table $group $name] start end axis values
    set shift [expr {$target - [table_at $axis $values $anchor]}]
    set numbers [join [lmap value $values { format %.5f [expr {$value + $shift}] }] ,]
    set lines [lrange $group $start $end]
    set at [lsearch -regexp $lines {values\(}]
    return [lreplace $lines $at $at "          values(\"$numbers\");"]
}

# A timing group from its header lines and, for each output edge, a table pair and the arrival to shift
# the delay table to.
proc timing_group {header tables anchor} {
    set lines [list "      timing() \{" {*}$header]
    foreach {output_rf source target} $tables {
        set lines [concat $lines [shifted_table $source cell_$output_rf $target $anchor]]
        lassign [find_table $source ${output_rf}_transition] start end
        set lines [concat $lines [lrange $source $start $end]]
    }
    lappend lines "      \}"
    return $lines
}

proc output_groups {port capacitance groups} {
    global model_load shifted
    set anchor [expr {$model_load + $capacitance}]
    set net [get_nets -quiet [get_full_name [get_ports $port]]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set is_clock [expr {[llength $driver] == 1 && [sta::is_clock $driver]}]
    set by_edge {}
    foreach group $groups {
        regexp {related_pin : "([^"]+)"} [join $group] -> clock
        regexp {timing_type : (rising|falling)_edge} [join $group] -> edge
        dict set by_edge [string map {rising rise falling fall} $edge] $group
    }
    set result {}

    # An output on the clock network, such as a forwarded clock, gets one arc from the clock pin
    # with the sense found, in place of the writer's arcs from each clock edge.
    if {$is_clock} {
        foreach bound {max min} {
            set tables {}
            set senses {}
            foreach output_rf {rise fall} {
                foreach clock_rf [dict keys $by_edge] {
                    set target [arrival $clock $clock_rf $port $output_rf $bound]
                    if {$target ne ""} {
                        lappend tables $output_rf [dict get $by_edge $clock_rf] $target
                        lappend senses [expr {$clock_rf eq $output_rf ? "positive" : "negative"}]
                        incr shifted
                        break
                    }
                }
            }
            set sense [expr {[llength [lsort -unique $senses]] == 1 ? "[lindex $senses 0]_unate" : "non_unate"}]
            set header [list "        related_pin : \"$clock\";" "        timing_sense : $sense;" \
                "        timing_type : combinational;"]
            if {$bound eq "min"} {
                lappend header "        sdf_cond : \"1'b1\";"
            }
            set result [concat $result [timing_group $header $tables $anchor]]
        }
        return $result
    }

    dict for {clock_rf group} $by_edge {
        set header [lrange $group 0 1]
        foreach bound {max min} {
            set tables {}
            foreach output_rf {rise fall} {
                set target [arrival $clock $clock_rf $port $output_rf $bound]
                if {$target eq ""} {
                    lassign [find_table $group cell_$output_rf] start end axis values
                    set target [table_at $axis $values $anchor]
                } else {
                    incr shifted
                }
                lappend tables $output_rf $group $target
            }
            if {$bound eq "min"} {
                lappend header "        sdf_cond : \"1'b1\";"
            }
            set result [concat $result [timing_group $header $tables $anchor]]
        }
    }
    return $result
}

set shifted 0
set lines $output
set output {}
set index 0
while {$index < [llength $lines]} {
    set line [lindex $lines $index]
    if {![regexp {^    pin\("([^"]+)"\) \{$} $line -> port]
        || [string trim [lindex $lines [expr {$index + 1}]]] ne "direction : output;"} {
        lappend output $line
        incr index
        continue
    }
    set end [lsearch -start $index -exact $lines "    \}"]
    set block [lrange $lines $index $end]
    set first [lsearch -exact $block "      timing() \{"]
    if {$first < 0} {
        set output [concat $output $block]
        set index [expr {$end + 1}]
        continue
    }
    regexp {capacitance : ([0-9.]+);} [join $block] -> capacitance
    set groups {}
    set at $first
    while {$at >= 0} {
        set close [lsearch -start $at -exact $block "      \}"]
        lappend groups [lrange $block [expr {$at + 1}] [expr {$close - 1}]]
        set at [lsearch -start $close -exact $block "      timing() \{"]
    }
    set output [concat $output [lrange $block 0 [expr {$first - 1}]] [output_groups $port $capacitance $groups] \
        [list "    \}"]]
    set index [expr {$end + 1}]
}

set copy [open $model w]
puts -nonewline $copy [join $output "\n"]
close $copy
puts "model $corner: $shifted clock-to-output delays set to the hand-off load, late and early"
