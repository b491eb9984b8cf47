source [file dirname [info script]]/../flow/settings.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set views $::env(VIEWS)
set top_netlist $::env(TOP_NETLIST)

# The platform's cells without the SRAMs, which only the block holds, then the block's own views.
set lefs [lsearch -all -inline -not $lef_files *fakeram*]
lappend lefs $views/hailsham_ibc.lef
set libraries [expr {$corner eq "fast" ? $fast_liberty_files : $liberty_files}]
set libraries [lsearch -all -inline -not $libraries *fakeram*]
lappend libraries $views/hailsham_ibc_$corner.lib
foreach file [concat $lefs $libraries [list $top_netlist]] {
    if {![file isfile $file]} {
        error "views: no file $file"
    }
}

# DESIGN
foreach file $lefs {
    read_lef $file
}
foreach file $libraries {
    read_liberty $file
}
read_verilog $top_netlist
link_design ibc_top

# A LEF master without a Liberty cell links with a warning only and then times as a black box, so
# every instance is looked up in both.
set unlinked {}
set instances [get_cells *]
foreach cell $instances {
    set name [get_property $cell ref_name]
    if {[get_property $cell liberty_cell] in {"" NULL} || [[ord::get_db] findMaster $name] in {"" NULL}} {
        lappend unlinked "[get_full_name $cell] ($name)"
    }
}
if {[llength $unlinked]} {
    error "views: [llength $unlinked] instances without a Liberty cell or LEF master: [join $unlinked {, }]"
}
puts "views link ($corner): ibc_top with [llength $instances] instances, each with a Liberty cell and a LEF master"

# ABSTRACT
set master [[ord::get_db] findMaster hailsham_ibc]
set block_width [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]
set layers {}
foreach mterm [$master getMTerms] {
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    dict incr layers $layer
}
set counts [lmap {layer count} [lsort -stride 2 -index 0 $layers] { string cat "$count on $layer" }]
puts [format "views abstract: hailsham_ibc %.2f x %.2f um, %d pins (%s)" $block_width $block_height \
    [llength [$master getMTerms]] [join $counts {, }]]

# TIMING
# The top level keeps ideal clocks: the model carries the block's own insertion.
set period 888.8
create_clock -name core_clk -period $period [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_lclk$lane -period $period [get_ports rx_lclk$lane]
}
report_checks -path_delay max
report_checks -path_delay min
report_clock_min_period

proc worst {min_max} {
    set ends [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        error "views: no constrained $min_max path in the top level"
    }
    set end [lindex $ends 0]
    foreach other $ends {
        if {[$other slack] < [$end slack]} {
            set end $other
        }
    }
    # Path ends give seconds.
    return [format "%+.1f ps at %s" [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
}
puts "views timing ($corner): worst setup [worst max], worst hold [worst min]"
with_output_to_variable periods { report_clock_min_period }
foreach line [split [string trim $periods] "\n"] {
    if {![string match "*period_min = 0.00 *" $line]} {
        puts "views period ($corner): [string trim $line]"
    }
}

# FLOORPLAN
# The die leaves 80 rows around the block, and the placer sets the top level's cells beside it.
set margin 21.6
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
place_inst -name u_ibc -location [list $margin $margin] -orientation R0 -status FIRM
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_io -density 0.3
detailed_placement
check_placement

set block [ord::get_db_block]
set box [[$block findInst u_ibc] getBBox]
set overlaps 0
foreach inst [$block getInsts] {
    if {[$inst getName] eq "u_ibc"} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
        incr overlaps
    }
}
if {$overlaps} {
    error "views: $overlaps cells placed over the block"
}
puts [format "views floorplan: die %.2f x %.2f um, u_ibc at (%.2f, %.2f) to (%.2f, %.2f), %d cells placed beside it" \
    $die_width $die_height [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [expr {[llength [$block getInsts]] - 1}]]
