source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

# The transmit pins are judged at the slow corner alone, as sign-off times a forwarded clock: with
# both corners loaded the layout tool takes slow data against a fast clock edge.
read_libraries
read_db $build/routed.odb
set block [ord::get_db_block]

# TRANSMIT CLOCK
# Sign-off found tx_data up to 3.5 ps late at SS against the forwarded clock, with 22 ps of hold
# to spare at SS and 41 ps at FF. The buffer that drives the tx_fclk pin goes from SLVT to its
# regular-threshold twin, which has the same footprint and pins, so the routing stays as it is and
# the clock edge at the pin comes about 17 ps later at SS and 5 ps at FF. The low-threshold twin
# gave 7 ps, which would leave setup about 3 ps.
set port [$block findBTerm tx_fclk]
set driver ""
foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
if {$driver eq ""} {
    error "no cell drives tx_fclk"
}
set master [[$driver getMaster] getName]
if {![regexp {^(BUF\w+_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
    error "tx_fclk is driven by $master, not a buffer"
}
set slower [[ord::get_db] findMaster ${stem}R]
if {$slower eq "NULL"} {
    error "no regular-threshold twin of $master"
}
$driver swapMaster $slower
puts "[$driver getName]: $master -> [$slower getName]"

# TRANSMIT DATA
# Hold repair before routing saw the forwarded clock with both corners and buffered some tx_data
# bits that did not need it, so their data come late at SS while other bits have little hold. With
# the routing extracted and the slow corner alone, each bit whose setup and hold slack differ by
# more than 2 x balance_step takes the next faster or slower twin of the buffer that drives its
# pin. A swap keeps footprint and pins, so no wire changes.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
read_spef $build/eco_before.spef
set ::clock_tree_built 1
read_timing
set balance_step 8.0
set threshold_order {R L SL}

proc pin_driver {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "no cell drives $port"
}

proc port_slack {port min_max} {
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $min_max] 0]
    return [expr {[$path slack] * 1e12}]
}

set tx_ports {}
foreach port_object [get_ports {tx_data[*]}] {
    lappend tx_ports [get_full_name $port_object]
}

set swaps 0
foreach port [lsort -dictionary $tx_ports] {
    set driver [pin_driver $port]
    for {set round 0} {$round < 2} {incr round} {
        set setup [port_slack $port max]
        set hold [port_slack $port min]
        set master [[$driver getMaster] getName]
        if {![regexp {^(\w+_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
            error "$port is driven by $master, which has no threshold twins"
        }
        set position [lsearch $threshold_order $vt]
        if {$hold - $setup > 2 * $balance_step && $position < 2} {
            set next [lindex $threshold_order [expr {$position + 1}]]
        } elseif {$setup - $hold > 2 * $balance_step && $position > 0} {
            set next [lindex $threshold_order [expr {$position - 1}]]
        } else {
            break
        }
        $driver swapMaster [[ord::get_db] findMaster $stem$next]
        puts [format "%s: %s -> %s%s (setup %.1f, hold %.1f ps before)" $port $master $stem $next $setup $hold]
        incr swaps
    }
}
puts "tx_data drivers swapped: $swaps"

# THRESHOLD RECOVERY
# Logic cells with setup slack to spare at the slow corner take the next higher-threshold twin,
# which has the same footprint and pins, so no wire changes. A slower cell on a data path only adds
# to hold. Clock-tree cells, clock gates, flops and the transmit pin drivers keep their masters.
# The cells go in batches, most slack first, and a batch that leaves less than recovery_margin of
# setup slack anywhere is taken back, which ends the stage.
set held [dict create [$driver getName] 1]
foreach port $tx_ports {
    dict set held [[pin_driver $port] getName] 1
}
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+_ASAP7_75t_)(SL|L)$} $master -> stem vt]} continue
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL|DECAP)} $master] || [dict exists $held [$inst getName]]} continue
    set output ""
    set clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clock 1
        }
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$clock || $output eq ""} continue
    set pin_name [string map {[ \\[ ] \\]} [$inst getName]]/[[$output getMTerm] getName]
    set slack [get_property [get_pins $pin_name] slack_max]
    if {$slack eq "INF" || $slack < $recovery_slack} continue
    lappend candidates [list $inst $stem $vt $slack]
}
set candidates [lsort -real -decreasing -index 3 $candidates]
puts "threshold recovery candidates: [llength $candidates]"
set floor [expr {min([sta::worst_slack_cmd max] * 1e12, $recovery_margin)}]
puts [format "threshold recovery: worst setup %.1f ps before, kept above %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] $floor]
set swapped 0
set next_vt [dict create SL L L R]
for {set first 0} {$first < [llength $candidates]} {incr first $recovery_batch} {
    set batch [lrange $candidates $first [expr {$first + $recovery_batch - 1}]]
    foreach item $batch {
        lassign $item inst stem vt
        $inst swapMaster [[ord::get_db] findMaster $stem[dict get $next_vt $vt]]
    }
    set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
    if {$worst < $floor} {
        foreach item $batch {
            lassign $item inst stem vt
            $inst swapMaster [[ord::get_db] findMaster $stem$vt]
        }
        puts [format "threshold recovery: batch at %d taken back (worst setup %.1f ps)" $first $worst]
        break
    }
    incr swapped [llength $batch]
}
puts "threshold recovery: $swapped cells to a higher threshold"
report_worst_slack -max

write_db $build/eco.odb
