source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_corner_libraries
read_db $::env(BASE_BUILD)/eco.odb
set ::clock_tree_built 1
read_timing

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { ord::microns_to_dbu $value }

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The fill comes out before the global router takes the layout in, so that its sites count as free.
remove_fillers
global_route -start_incremental

# BASE
# Every cell of the base keeps its place. Its placement status is kept to be restored at the end.
set base_status {}
foreach inst [$block getInsts] {
    dict set base_status [$inst getName] [$inst getPlacementStatus]
}
set base_nets {}
foreach net [$block getNets] {
    dict set base_nets [$net getName] 1
}
puts "base: [dict size $base_status] cells, [dict size $base_nets] nets"

# PATCH NETLIST
# The patch logic is read from its synthesized netlist: one cell per statement, one pin per line.
set channel [open $::env(ECO_LOGIC) r]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text {} text

set patch_cells {}
foreach {match master name pins} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:\s*\.\w+\([^()]*\),?)*)\s*\);} $text] {
    if {$master eq "module"} continue
    set name [string trimleft $name \\]
    set connections {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
        dict set connections $pin [string trimleft $net \\]
    }
    lappend patch_cells [list $master $name $connections]
}
if {[regexp {\n\s*assign\s} $text]} {
    error "the patch netlist has an assign statement, which this stage does not map"
}
puts "patch netlist: [llength $patch_cells] cells"

# REFERENCE NAMES
# A new flop takes the name that synthesis of the patched RTL gives the same register.
set reference_names {}
set channel [open $::env(BUILD)/registers.tsv r]
foreach line [split [read $channel] "\n"] {
    if {[string match "#*" $line] || $line eq ""} continue
    lassign [split $line "\t"] source fate instance
    dict set reference_names $source $instance
}
close $channel

# TAPS
# A flop's tap is the net on its QN pin, so the patch logic takes each register inverted. An input
# port's tap is the net behind its input buffer.
set base_registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*?)\$} [string map {\\ {}} [$inst getName]] -> register]} {
        dict lappend base_registers $register $inst
    }
}

proc register_inst {register} {
    set matches {}
    if {[dict exists $::base_registers $register]} {
        set matches [dict get $::base_registers $register]
    }
    if {[llength $matches] != 1} {
        error "register $register matches [llength $matches] cells of the base"
    }
    return [lindex $matches 0]
}

proc register_output {register} {
    set net [[[register_inst $register] findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "register $register has no net on QN"
    }
    return $net
}

proc port_input {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] == 1} {
        set buffer [[lindex $sinks 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    error "input port $port is not buffered by one cell"
}

set taps [dict create \
    rst_n        [register_output u_core_reset.rst_reg] \
    clear_busy_n [register_output u_core.u_tag_pipe.clear_busy] \
    checking_n   [register_output u_intake.u_gather.held_fresh] \
    counted_n    [register_output u_intake.cnt_illegal_inc] \
    reg_req      [port_input reg_req] \
    reg_write    [port_input reg_write] \
    reg_wdata0   [port_input {reg_wdata[0]}]]
for {set bit 0} {$bit < 4} {incr bit} {
    dict set taps "last_col_n\[$bit\]" [register_output "u_intake.u_gather.held_last_col\[$bit\]"]
    dict set taps "last_row_n\[$bit\]" [register_output "u_intake.u_gather.held_last_row\[$bit\]"]
    dict set taps "offset_x\[$bit\]" [port_input "cmd_data\[[expr {58 + $bit}]\]"]
    dict set taps "offset_y\[$bit\]" [port_input "cmd_data\[[expr {54 + $bit}]\]"]
}
for {set bit 0} {$bit < 3} {incr bit} {
    dict set taps "mask_n\[$bit\]" [register_output "u_intake.u_gather.held_mask\[$bit\]"]
}
for {set bit 0} {$bit < 12} {incr bit} {
    dict set taps "reg_addr\[$bit\]" [port_input "reg_addr\[$bit\]"]
}
for {set bit 0} {$bit < 13} {incr bit} {
    dict set taps "cu_x_n\[$bit\]" [register_output "u_intake.cu_x\[$bit\]"]
    dict set taps "cu_y_n\[$bit\]" [register_output "u_intake.cu_y\[$bit\]"]
}
for {set bit 0} {$bit < 14} {incr bit} {
    dict set taps "vector_x\[$bit\]" [port_input "cmd_data\[[expr {32 + $bit}]\]"]
    dict set taps "vector_y\[$bit\]" [port_input "cmd_data\[[expr {18 + $bit}]\]"]
}

# CUT
# Each read-data flop's D net goes to the patch, whose output takes its place on D.
set read_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
    set flop [register_inst "u_regs.reg_rdata\[$bit\]"]
    set d_pin [$flop findITerm D]
    dict set taps "rdata_next_base\[$bit\]" [$d_pin getNet]
    $d_pin disconnect
    set net [odb::dbNet_create $block "eco1_rdata_next_$bit"]
    $d_pin connect $net
    dict set taps "rdata_next\[$bit\]" $net
    dict set read_flops $bit $flop
}
puts "taps: [dict size $taps] nets"

# NEW CELLS
# Flops become scan flops of the same size and threshold, as in the scan swap. Other cells keep the
# synthesized name behind a prefix, and so do nets inside the patch.
set scan_enable_nets {}
set new_cells {}
set new_flops {}
# A base net that the patch taps gets a buffer beside its driver, and the patch's loads hang on the
# buffer, so that the base's paths see one short stub and one buffer input more.
set tap_buffers {}
set tap_positions {}
proc patch_net {name} {
    global taps block db tap_buffers tap_positions base_nets
    if {[dict exists $taps $name]} {
        set net [dict get $taps $name]
        if {![dict exists $base_nets [$net getName]] || [string match rdata_next_base* $name]} {
            return $net
        }
        if {![dict exists $tap_buffers $name]} {
            set suffix [string map {[ _ ] {}} $name]
            set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "eco1_tap_buffer_$suffix"]
            set output [odb::dbNet_create $block "eco1_tap_$suffix"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            dict set tap_buffers $name [list $buffer $output]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                error "tapped net [$net getName] has no driver"
            }
            dict set tap_positions [$buffer getName] [$driver getLocation]
        }
        return [lindex [dict get $tap_buffers $name] 1]
    }
    set net_name "eco1_net[string map {. _ [ _ ] _ $ _} $name]"
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    return $net
}

foreach cell $patch_cells {
    lassign $cell master name connections
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        regsub {\$.*$} $name {} register
        set source "u_intake.$register"
        if {![dict exists $reference_names $source]} {
            error "register $source is not in the patched synthesis"
        }
        # Bus bits are escaped in the database, as in the base.
        set inst_name [string map {[ \\[ ] \\]} [dict get $reference_names $source]]
        set cell_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    } else {
        set inst_name "eco1_cell$name"
        set cell_master [$db findMaster $master]
    }
    if {$cell_master eq "NULL"} {
        error "no master $master for $name"
    }
    set inst [odb::dbInst_create $block $cell_master $inst_name]
    if {$inst eq "NULL"} {
        error "cannot create $inst_name"
    }
    dict for {pin net_name} $connections {
        if {$pin eq "CLK"} continue
        [$inst findITerm $pin] connect [patch_net $net_name]
    }
    lappend new_cells $inst
    if {[string match SDFH* [$cell_master getName]]} {
        lappend new_flops $inst
    }
}
dict for {name entry} $tap_buffers {
    lappend new_cells [lindex $entry 0]
}
puts "new cells: [llength $new_cells], of which [llength $new_flops] flops and [dict size $tap_buffers] tap buffers"

# PLACE
# Each new cell starts at the mean of the base pins on its nets, and cells that reach only new cells
# at the mean of those, a few times over. The legalizer then moves the new cells alone to free sites,
# with every base cell fixed and the fill taken out.
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_names {}
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
proc is_new {inst} {
    dict exists $::new_names [$inst getName]
}

set positions $tap_positions
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $tap_positions [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[is_new $other_inst]} {
                    if {$round == 0 || ![dict exists $positions [$other_inst getName]]} continue
                    lassign [dict get $positions [$other_inst getName]] x y
                } else {
                    lassign [pin_point $other] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set positions [$inst getName] [list \
                [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $positions [$inst getName]]} {
        error "new cell [$inst getName] has no placed neighbour"
    }
    $inst setLocation {*}[dict get $positions [$inst getName]]
    $inst setPlacementStatus PLACED
}

# CLOCK
# Each new flop takes the leaf clock net of the nearest base flop of the intake or the registers,
# with at most eight new flops on one leaf.
set leaf_flops {}
foreach inst [$block getInsts] {
    if {[is_new $inst]} continue
    if {![regexp {^u_(intake|regs)\.} [$inst getName]]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![string match clknet_leaf_*_core_clk [$net getName]]} continue
    lappend leaf_flops [list $inst $net [[$inst findITerm SE] getNet]]
}
set leaf_load {}
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 0
    foreach candidate $leaf_flops {
        lassign $candidate base_flop net scan_net
        if {[dict exists $leaf_load [$net getName]] && [dict get $leaf_load [$net getName]] >= 8} continue
        lassign [$base_flop getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf clock net left for [$flop getName]"
    }
    lassign $best base_flop net scan_net
    [$flop findITerm CLK] connect $net
    [$flop findITerm SE] connect $scan_net
    dict incr leaf_load [$net getName]
}
puts "clock: [llength $new_flops] flops on [dict size $leaf_load] leaf nets"

# SCAN
# The core_clk chains grow by the new flops and stay within one flop of each other: the shortest
# chain takes the next flop. Each chain is traced back from its pin, through the port buffer, hold
# buffers and its flops' SI pins, to its scan-in pin. A chain takes its new flops ahead of the
# buffer of its scan-out pin, which stands at the south edge beside them.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set chain_length {}
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    set scan_in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    for {set steps 0} {$net ne $scan_in_net} {incr steps} {
        set driver [net_driver $net]
        if {$driver eq "" || $steps > 100000} {
            error "chain $chain cannot be traced back from its pin"
        }
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr length
            set net [[$inst findITerm SI] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    dict set chain_length $chain $length
}
puts "chains before: [dict values $chain_length]"

# Chain quotas first, then runs of new flops from west to east, to the chains in the order of their
# pins along the south edge.
set quota {}
set lengths $chain_length
foreach flop $new_flops {
    set shortest ""
    dict for {chain length} $lengths {
        if {$shortest eq "" || $length < [dict get $lengths $shortest]} {
            set shortest $chain
        }
    }
    dict incr lengths $shortest
    dict incr quota $shortest
}
set chain_length $lengths

proc west_to_east {a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}
proc pin_x {chain} {
    set box [[lindex [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}
set flops_by_x [lsort -command west_to_east $new_flops]
set chains_by_x [lsort -command {apply {{a b} {expr {[pin_x $a] - [pin_x $b]}}}} [dict keys $quota]]
set chain_flops {}
set next 0
foreach chain $chains_by_x {
    set count [dict get $quota $chain]
    dict set chain_flops $chain [lrange $flops_by_x $next [expr {$next + $count - 1}]]
    incr next $count
}

dict for {chain flops} $chain_flops {
    set port_buffer [[net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
    if {![string match BUF* [[$port_buffer getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    set net [[$port_buffer findITerm A] getNet]
    [$port_buffer findITerm A] disconnect
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    [$port_buffer findITerm A] connect $net
}
puts "chains after: [dict values $chain_length]"

# LEGALIZE
foreach inst [$block getInsts] {
    if {![is_new $inst]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $base_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $base_status [$inst getName]]
    }
}
set moved 0
foreach inst $new_cells {
    if {![dict exists $positions [$inst getName]]} continue
    lassign [dict get $positions [$inst getName]] x0 y0
    lassign [$inst getLocation] x y
    set moved [expr {max($moved, abs($x - $x0) + abs($y - $y0))}]
}
puts [format "new cells legalized, at most %.2f um from their start" [expr {$moved / double([$block getDbUnitsPerMicron])}]]


add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt
write_db $build/eco_placed.odb

# REPAIR
# On the global routes. Only the new cells and their nets may change: base cells and nets are
# dont_touch, except that hold repair may buffer a tapped net, which puts the buffer in front of the
# new loads that need it.
proc new_insts {} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[dict exists $::base_status [$inst getName]] || [string match *SPACER* [[$inst getMaster] getType]] ? [continue] : $inst}
    }
}
proc new_cell_nets {} {
    set nets {}
    foreach inst [new_insts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

set base_touched [lmap name [dict keys [new_cell_nets]] {expr {[dict exists $base_nets $name] ? $name : [continue]}}]
puts "nets on new cells: [dict size [new_cell_nets]], of which [llength $base_touched] from the base"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_pins -hierarchical eco1_*] -digits 1 -fields {fanout cap slew}

# Base cells stay locked through the repair as well, since a buffer that repair inserts would
# otherwise push its neighbours aside.
global_route -start_incremental
set base_insts [lmap inst [$block getInsts] {expr {[dict exists $base_status [$inst getName]] ? $inst : [continue]}}]
foreach inst $base_insts {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
}
foreach net [$block getNets] {
    if {[dict exists $base_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}
repair_design
repair_timing -setup
foreach name $base_touched {
    [$block findNet $name] setDoNotTouch 0
}
repair_timing -hold -hold_margin $hold_margin
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst $base_insts {
    $inst setDoNotTouch 0
}

detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $base_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $base_status [$inst getName]]
    }
}
check_placement
global_route -end_incremental -congestion_report_file $build/congestion_eco_repair.rpt

# Repair cells take the ECO's prefix, so that every new cell is found by its name.
foreach inst [new_insts] {
    set name [$inst getName]
    if {![string match eco1_* $name] && ![string match u_intake.u_capture.* $name]} {
        $inst rename "eco1_repair_$name"
    }
}
puts "new cells after repair: [llength [new_insts]]"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_pins -hierarchical eco1_*] -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -through [get_pins -hierarchical eco1_*] -digits 1 -fields {fanout cap slew}

# FILL
filler_placement $filler_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# DETAILED ROUTE
# The wires of every net on a new cell are taken out, and the router wires those nets again. It
# keeps every other net's wires.
set rerouted [new_cell_nets]
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets to route: [dict size $rerouted]"
detailed_route -output_drc $build/route_drc.rpt -verbose 1
check_antennas
repair_antennas
global_connect

report_design_area
write_db $build/eco.odb
