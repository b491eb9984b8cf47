source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_corner_libraries
read_db $build/placed.odb
read_timing

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set block [ord::get_db_block]
proc um {value} { ord::microns_to_dbu $value }

# REGIONS
# The through-bus and lane regions only steer global placement. They are released here, because
# the tree and repair buffers join no group and the legalizer would otherwise push grouped flops
# out of a full region.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# TRANSMIT CLOCK GATE
# The gate of tx_fclk goes beside the inverter and port buffer at the north edge, so that the
# forwarded clock leaves the core tree next to the transmit flops it is balanced against.
set gate [$block findInst u_link.u_tx_gate.u_icg]
set gate_output [[$gate findITerm GCLK] getNet]
set inverter ""
foreach iterm [$gate_output getITerms] {
    if {[$iterm getInst] ne $gate} {
        set inverter [$iterm getInst]
    }
}
lassign [$inverter getLocation] x y
$gate setLocation [expr {$x - [um 1.0]}] $y
$gate setPlacementStatus PLACED
detailed_placement

# SRAM CLOCK PINS
# The SRAMs are taken off core_clk here and joined to the register tree's leaves once it is
# built. Left on, the tree builder gives them a macro tree of their own, which clocks them well
# ahead of their registers and costs hold buffers on every input.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        if {[[$pin getNet] getName] ne "core_clk"} {
            error "[$inst getName] is clocked by [[$pin getNet] getName], not core_clk"
        }
        $pin disconnect
        lappend srams $inst
    }
}
puts "SRAM clock pins taken off core_clk: [llength $srams]"

# GATED BRANCHES
# Every register bank's gate is on core_clk. The transmit gate drives its pin inverter alone.
set gated 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst eq $gate} continue
    set source [[[$inst findITerm CLK] getNet] getName]
    if {$source ne "core_clk"} {
        error "clock gate [$inst getName] is clocked by $source, not core_clk"
    }
    incr gated
}
puts "register bank clock gates: $gated"

# TREES
# core_clk is built from its source, so that the tree builder balances the banks' gated branches,
# with the time behind each gate, against the free registers. That call also builds the lane trees,
# which are then built again on their own, so that each stays a short local tree at its pins and is
# not balanced against core_clk. A slower slew at their leaves saves a level.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_tree_buffers -max_skew $clock_max_skew -apply_ndr none
clock_tree_synthesis -clk_nets {rx_lclk0 rx_lclk1 rx_lclk2 rx_lclk3} -buf_list $clock_tree_buffers \
    -max_skew $lane_max_skew -max_slew $lane_max_slew -apply_ndr none -no_tree_balance

# SRAMS ON THE REGISTER TREE
# Each SRAM takes the core_clk leaf net whose driver stands nearest its clock pin.
proc source_port {inst} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq ""} {
            return ""
        }
    }
    return ""
}

set leaves {}
foreach net [$block getNets] {
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$driver ne "" && $flops > 0 && [regexp {^BUF} [[$driver getMaster] getName]] && [source_port $driver] eq "core_clk"} {
        lappend leaves [list $net {*}[$driver getLocation]]
    }
}
# A twin of the nearest leaf buffer takes that leaf's input and drives the SRAM alone, so that the
# SRAM's clock arrives with the leaf's registers and no leaf carries an SRAM pin. The twin stands
# halfway along the way to the SRAM, which splits the long wire of the outer banks.
set index 0
foreach sram $srams {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found px py
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf net lx ly
        set distance [expr {abs($lx - $px) + abs($ly - $py)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_driver [[$best getFirstOutput] getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    set twin [odb::dbInst_create $block [$leaf_driver getMaster] sram_clock_buffer_$index]
    set twin_net [odb::dbNet_create $block sram_clock_net_$index]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $parent
    [$twin findITerm Y] connect $twin_net
    $pin connect $twin_net
    lassign [$leaf_driver getLocation] lx ly
    $twin setLocation [expr {($lx + $px) / 2}] [expr {($ly + $py) / 2}]
    $twin setPlacementStatus PLACED
    puts [format "%-60s from %-24s %6.1f um" [$sram getName] [$parent getName] [ord::dbu_to_microns $best_distance]]
    incr index
}
detailed_placement
estimate_parasitics -placement
repair_clock_tree -max_skew $clock_max_skew

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the port registers, which only the built tree gives.
set ::clock_tree_built 1
read_sdc $constraints
estimate_parasitics -placement

report_clock_latency
report_clock_skew

# REPAIR
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency
report_clock_skew
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $build/cts_paths.rpt

write_db $build/cts.odb
write_def $build/cts.def
