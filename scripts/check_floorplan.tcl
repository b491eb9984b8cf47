source [file dirname [info script]]/../flow/settings.tcl

foreach file $lef_files {
    read_lef $file
}
read_def $::env(DEF)

set block [ord::get_db_block]
set misses 0
proc um {dbu} { ord::dbu_to_microns $dbu }

proc report {name value target pass} {
    set verdict [expr {$pass ? "ok" : "MISS"}]
    puts [format "%-34s %-24s %-30s %s" $name $value $target $verdict]
    if {!$pass} {
        incr ::misses
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report "core (um)" [format "%.2f x %.2f" [um [$core dx]] [um [$core dy]]] \
    [format "%.2f x %.2f" $core_width $core_height] \
    [expr {abs([um [$core dx]] - $core_width) < 0.01 && abs([um [$core dy]] - $core_height) < 0.01}]
report "aspect (width / height)" [format "%.3f" [expr {[um [$core dx]] / [um [$core dy]]}]] "1.2 +/- 0.02" \
    [expr {abs([um [$core dx]] / [um [$core dy]] - 1.2) <= 0.02}]
report "cell area (um2)" [format "%.0f" $cell_area] "-" 1
report "macro area (um2)" [format "%.0f" $macro_area] "-" 1
report "utilization (%)" [format "%.1f" $utilization] \
    [format "about %.0f, at most %.0f" $utilization_target $utilization_limit] \
    [expr {$utilization <= $utilization_limit && $utilization >= $utilization_target - 4}]

# MACROS
set data_width 16.72
set group_width [expr {2 * $data_width + $bank_channel}]
set group_left [dict create 0 0.0 1 $group_width 2 [expr {$core_width - 2 * $group_width}] \
    3 [expr {$core_width - $group_width}]]
set row_gap 2.16                       ;# step between the two macro rows
set data_count 0
set tag_count 0
set bad_macros {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set left [expr {[um [$box xMin]] - $core_left}]
    set right [expr {[um [$box xMax]] - $core_left}]
    set bottom [expr {[um [$box yMin]] - $core_bottom}]
    set orient [$inst getOrient]
    if {[regexp {g_bank\\?\[(\d)\\?\].*g_ram\\?\[(\d)\\?\]} $name -> bank ram]} {
        incr data_count
        set column [expr {$ram / 2}]
        set want_left [expr {[dict get $group_left $bank] + $column * ($data_width + $bank_channel)}]
        set want_orient [expr {$column == 0 ? "MY" : "R0"}]
        set want_bottom [expr {$sram_bottom + ($ram % 2) * (84.0 + $row_gap)}]
        if {abs($left - $want_left) > 0.01 || $orient ne $want_orient || abs($bottom - $want_bottom) > 0.01} {
            lappend bad_macros "$name at $left,$bottom $orient"
        }
        if {$bank == 0 && $ram == 0} {
            report "bank 0 west gap to core edge (um)" [format "%.3f" $left] "0, flush" [expr {abs($left) < 0.01}]
        }
        if {$bank == 3 && $ram == 2} {
            set gap [expr {$core_width - $right}]
            report "bank 3 east gap to core edge (um)" [format "%.3f" $gap] "0, flush" [expr {abs($gap) < 0.01}]
        }
    } elseif {[regexp {g_tag\\?\[(\d)\\?\]} $name -> tag]} {
        incr tag_count
        set want_orient [expr {($tag & 1) == 0 ? "MY" : "R0"}]
        set centre_left [expr {2 * $group_width}]
        set centre_right [expr {$core_width - 2 * $group_width}]
        if {$orient ne $want_orient || $left < $centre_left - 0.01 || $right > $centre_right + 0.01} {
            lappend bad_macros "$name at $left,$bottom $orient"
        }
    }
}
report "data macros" $data_count 16 [expr {$data_count == 16}]
report "tag macros" $tag_count 4 [expr {$tag_count == 4}]
report "macros off their column or side" [llength $bad_macros] 0 [expr {![llength $bad_macros]}]
foreach line [lrange $bad_macros 0 4] {
    puts "    $line"
}
report "bank channel (um)" $bank_channel "20 to 24" [expr {$bank_channel >= 20 && $bank_channel <= 24}]

# KEEP-OUTS
# No row and no cell may enter the halo of a macro, and no row piece is shorter than the tap rule allows.
set intrusions 0
set short_rows 0
set halo [ord::microns_to_dbu [expr {$macro_halo - 0.01}]]
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc overlaps {box keepouts} {
    lassign $box x0 y0 x1 y1
    foreach keepout $keepouts {
        lassign $keepout a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
            return 1
        }
    }
    return 0
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepouts]} {
        incr intrusions
    }
    if {[um [$box dx]] < $row_min_width} {
        incr short_rows
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepouts]} {
        incr intrusions
    }
}
report "rows or cells in macro halos" $intrusions 0 [expr {$intrusions == 0}]
report "rows under $row_min_width um" $short_rows 0 [expr {$short_rows == 0}]

# PINS
proc expected_edge {name} {
    switch -regexp -- $name {
        {^(cmd_|rcn_|pred_|reg_|scan_|core_clk|core_rst_n)} { return bottom }
        {^(rx_|tx_)} { return top }
        {^thru_in} { return left }
        {^thru_out} { return right }
        {^(VDD|VSS)$} { return supply }
    }
    return unknown
}
set wrong_side {}
set wrong_layer {}
set supply_layers {}
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set want [expected_edge $name]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$want eq "supply"} {
                dict set supply_layers $layer 1
                continue
            }
            set distances [dict create \
                left [expr {[$box xMin] - $die_x0}] right [expr {$die_x1 - [$box xMax]}] \
                bottom [expr {[$box yMin] - $die_y0}] top [expr {$die_y1 - [$box yMax]}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
            if {$edge ne $want} {
                lappend wrong_side "$name on $edge"
            }
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < 2 || $level > 7 || ($want in {left right} && $layer ne "M6")} {
                lappend wrong_layer "$name on $layer"
            }
        }
    }
}
report "pins off their edge" [llength $wrong_side] 0 [expr {![llength $wrong_side]}]
foreach line [lrange $wrong_side 0 4] {
    puts "    $line"
}
report "pins off their layer" [llength $wrong_layer] "0 (M2-M7, through bus M6)" [expr {![llength $wrong_layer]}]
report "supply pin layers" [join [dict keys $supply_layers]] "M9" [expr {[dict keys $supply_layers] eq {M9}}]

# POWER GRID
# Each rail is fed by the via stacks from M2 up to the M9 straps. A rail end must lie within 5.9 um
# of a stack of its net, and stacks along a rail at most 10.1 um apart, which keeps the static drop
# under 2% at the densest switching of the through-bus port buffers (doc/plan.rst, Strap pitch).
set stacks [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ne "M2"} continue
            dict lappend stacks [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set worst_end 0
set worst_end_at ""
set worst_gap 0
set worst_gap_at ""
set bare_rails 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach rail [list [$box yMin] [$box yMax]] {
        set along {}
        if {[dict exists $stacks $rail]} {
            foreach x [dict get $stacks $rail] {
                if {$x >= [$box xMin] && $x <= [$box xMax]} {
                    lappend along $x
                }
            }
        }
        if {![llength $along]} {
            incr bare_rails
            continue
        }
        set along [lsort -integer $along]
        foreach {end x} [list [$box xMin] [lindex $along 0] [$box xMax] [lindex $along end]] {
            if {abs($x - $end) > $worst_end} {
                set worst_end [expr {abs($x - $end)}]
                set worst_end_at [format "(%.2f, %.2f)" [um $end] [um $rail]]
            }
        }
        foreach x [lrange $along 1 end] previous [lrange $along 0 end-1] {
            if {$x - $previous > $worst_gap} {
                set worst_gap [expr {$x - $previous}]
                set worst_gap_at [format "(%.2f, %.2f)" [um $previous] [um $rail]]
            }
        }
    }
}
report "rails without a stack" $bare_rails 0 [expr {$bare_rails == 0 && [dict size $stacks] > 0}]
report "rail end to stack (um)" [format "%.2f at %s" [um $worst_end] $worst_end_at] "at most 5.9" \
    [expr {[um $worst_end] <= 5.9 && [dict size $stacks] > 0}]
report "stack to stack on a rail (um)" [format "%.2f at %s" [um $worst_gap] $worst_gap_at] "at most 10.1" \
    [expr {[um $worst_gap] <= 10.1 && [dict size $stacks] > 0}]

# ROUTING LAYERS
report "signal layers" $signal_layers M2-M7 [expr {$signal_layers eq "M2-M7"}]

# SCAN CHAINS
# Each chain runs from scan_in[i] through SI and QN pins, across buffers only, to scan_out[i].
proc next_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 40 && [llength $nets]} {incr depth} {
        set next {}
        foreach current $nets {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend found [list port [$bterm getName]]
                }
            }
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                    set output [$inst findITerm Y]
                    if {[$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained 0
set broken {}
for {set chain 0} {$chain < 20} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set loads [next_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        if {[llength $flops] == 1} {
            set last [lindex $flops 0 1]
            if {$length == 0 && $chain >= 16 && ![regexp {^SDFL} [[$last getMaster] getName]]} {
                lappend broken "lane chain $chain starts on a rising-edge flop"
            }
            incr length
            set net [[$last findITerm QN] getNet]
        } elseif {[llength $flops] == 0 && [lsearch -exact $loads [list port "scan_out\[$chain\]"]] >= 0} {
            set ended 1
            break
        } else {
            break
        }
    }
    incr chained $length
    if {!$ended || $length == 0} {
        lappend broken "chain $chain stops after $length flops"
    } elseif {[regexp {sync\\?\.stage1} [$last getName]]} {
        lappend broken "chain $chain ends on synchronizer stage [$last getName]"
    }
}
report "scan chains complete" [expr {20 - [llength $broken]}] 20 [expr {![llength $broken]}]
foreach line [lrange $broken 0 4] {
    puts "    $line"
}
report "scan flops in chains" "$chained of $scan_flops" "all" [expr {$chained == $scan_flops && $scan_flops > 0}]

if {$misses} {
    puts "floorplan check: $misses misses"
    exit 1
}
puts "floorplan check: all figures on target"
