source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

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

write_db $build/eco.odb
