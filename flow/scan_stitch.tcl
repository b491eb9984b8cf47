set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's domain is the clock port behind its CLK pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set domains {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])x} $master -> edge]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        error "scan flop [$inst getName] has no clock port behind it"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $edge $x $y]
}
puts "scan domains: [join [lmap {port flops} $domains {format "%s %d" $port [llength $flops]}] {, }]"

# ORDER
# Within a chain, falling-edge flops come first: a rising-edge flop ahead of a falling-edge one would
# pass its bit on in the same cycle. The rising-edge flops go up the west half of the chain's area
# and come back down the east half, so that the chain ends near the scan pins on the south edge.
proc walk {flops} {
    set falling {}
    set rising {}
    foreach flop $flops {
        lassign $flop inst edge x y
        if {$edge eq "L"} {
            lappend falling [list $inst $x $y]
        } else {
            lappend rising [list $inst $x $y]
        }
    }
    set order [lmap item [lsort -integer -index 2 $falling] {lindex $item 0}]
    set rising [lsort -integer -index 1 $rising]
    set half [expr {[llength $rising] / 2}]
    foreach item [lsort -integer -index 2 [lrange $rising 0 [expr {$half - 1}]]] {
        lappend order [lindex $item 0]
    }
    foreach item [lsort -integer -decreasing -index 2 [lrange $rising $half end]] {
        lappend order [lindex $item 0]
    }
    return $order
}

# A chain must not end on the first stage of a synchronizer, whose output the tester would sample.
proc first_stage {inst} {
    regexp {sync\\?\.stage1} [$inst getName]
}

proc stitch {chain insts} {
    set block [ord::get_db_block]
    for {set index [expr {[llength $insts] - 1}]} {$index > 0 && [first_stage [lindex $insts $index]]} {incr index -1} {}
    set insts [concat [lreplace $insts $index $index] [list [lindex $insts $index]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }
    foreach inst $insts {
        [$inst findITerm SI] connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_[incr ::open_outputs]"]
            $qn connect $net
        }
    }

    # The RTL ties the scan outputs low, so the tie cell gives way to the last flop of the chain.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            set connected 0
            foreach other [$tie getITerms] {
                if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                    incr connected
                }
            }
            if {!$connected} {
                odb::dbInst_destroy $tie
            }
        }
    }
    if {[$net getName] ne [$out_net getName]} {
        set last [lindex $insts end]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
    }
    puts [format "scan chain %2d: %5d flops, from %s" $chain [llength $insts] [[lindex $insts 0] getName]]
}

# CHAINS
set ::open_outputs 0
set core_flops [lsort -integer -index 2 [dict get $domains core_clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    set first [expr {$chain * $count / $scan_chains_core}]
    set last [expr {($chain + 1) * $count / $scan_chains_core - 1}]
    stitch $chain [walk [lrange $core_flops $first $last]]
}
foreach lane {0 1 2 3} {
    stitch [expr {$scan_chains_core + $lane}] [walk [dict get $domains rx_lclk$lane]]
}

set other [lsearch -all -inline -not [dict keys $domains] {core_clk}]
set other [lsearch -all -inline -not -regexp $other {^rx_lclk[0-3]$}]
if {[llength $other]} {
    error "scan flops on unexpected clocks: $other"
}
