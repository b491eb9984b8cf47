source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

# DESIGN
foreach file $lef_files {
    read_lef $file
}
read_libraries
read_verilog $::env(NETLIST)
link_design hailsham_ibc
read_timing

# OUTLINE
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
set block [ord::get_db_block]
set data_macros {}
set tag_macros {}
set data_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x128" && [regexp {g_bank\\?\[(\d)\\?\].*g_ram\\?\[(\d)\\?\]} $name -> bank ram]} {
        dict set data_macros $bank $ram $name
        incr data_count
    } elseif {$master eq "fakeram7_128x64" && [regexp {g_tag\\?\[(\d)\\?\]} $name -> tag]} {
        dict set tag_macros $tag $name
    }
}
if {$data_count != 16 || [dict size $tag_macros] != 4} {
    error "expected 16 data and 4 tag macros, found $data_count and [dict size $tag_macros]"
}

set data_master [[ord::get_db] findMaster fakeram_256x128]
set tag_master [[ord::get_db] findMaster fakeram7_128x64]
set data_width [ord::dbu_to_microns [$data_master getWidth]]
set data_height [ord::dbu_to_microns [$data_master getHeight]]
set tag_width [ord::dbu_to_microns [$tag_master getWidth]]
set tag_height [ord::dbu_to_microns [$tag_master getHeight]]

# Each bank group is two columns of two data macros. The west column is mirrored so that both
# columns face their pins into the channel between them. Banks 0 and 1 lie west of the centre column
# and banks 2 and 3 east of it, with the outer columns flush with the core edges.
set group_width [expr {2 * $data_width + $bank_channel}]
set group_left [dict create \
    0 0.0 \
    1 $group_width \
    2 [expr {$core_width - 2 * $group_width}] \
    3 [expr {$core_width - $group_width}]]
set field_bottom [expr {$core_margin + $sram_bottom}]

# The lowest pins of an SRAM lie 0.048 um above its lower edge, too close on M4 to the macro below
# for the router, so the two rows of the field are one step apart.
set row_gap 2.16

dict for {bank rams} $data_macros {
    dict for {ram name} $rams {
        set column [expr {$ram / 2}]
        set row [expr {$ram % 2}]
        set x [expr {$core_margin + [dict get $group_left $bank] + $column * ($data_width + $bank_channel)}]
        set y [expr {$field_bottom + $row * ($data_height + $row_gap)}]
        set orientation [expr {$column == 0 ? "MY" : "R0"}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    }
}

# The tag macros sit at mid height of the centre column, backed against the inner columns of banks
# 1 and 2, with their pins facing the scoreboard between them. Tag bank t is {tile y[0], tile x[0]}.
set centre_left [expr {$core_margin + 2 * $group_width}]
set centre_right [expr {$core_margin + $core_width - 2 * $group_width}]
set field_middle [expr {$field_bottom + $data_height}]
dict for {tag name} $tag_macros {
    set column [expr {$tag & 1}]
    set row [expr {$tag >> 1}]
    set x [expr {$column == 0 ? $centre_left : $centre_right - $tag_width}]
    set y [expr {$row == 0 ? $field_middle - $tag_height : $field_middle + $row_gap}]
    set orientation [expr {$column == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ROWS AND TAPS
# Row pieces under 14 um beside a macro would get no tap, so they are dropped with the halo.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# PINS
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Pins go on tracks in order along an edge, centred on the edge. Each edge takes one layer.
proc place_edge {ports edge layer pitch} {
    set layer_object [[ord::get_db_tech] findLayer $layer]
    set tracks [[ord::get_db_block] findTrackGrid $layer_object]
    set horizontal [expr {$edge in {left right}}]
    if {$horizontal} {
        set origin [ord::dbu_to_microns [lindex [$tracks getGridY] 0]]
        set length $::die_height
    } else {
        set origin [ord::dbu_to_microns [lindex [$tracks getGridX] 0]]
        set length $::die_width
    }
    set layer_pitch [expr {$horizontal ? 0.064 : 0.048}]
    set start [expr {($length - ([llength $ports] - 1) * $pitch) / 2}]
    set depth 0.24
    set width [ord::dbu_to_microns [$layer_object getWidth]]
    foreach port $ports {
        set along [expr {$origin + round(($start - $origin) / $layer_pitch) * $layer_pitch}]
        switch $edge {
            bottom { set location [list $along [expr {$depth / 2}]] ; set size [list $width $depth] }
            top    { set location [list $along [expr {$::die_height - $depth / 2}]] ; set size [list $width $depth] }
            left   { set location [list [expr {$depth / 2}] $along] ; set size [list $depth $width] }
            right  { set location [list [expr {$::die_width - $depth / 2}] $along] ; set size [list $depth $width] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set start [expr {$start + $pitch}]
    }
}

# South: register port, scan, commands, clock and reset, predictions under the aligner, recon blocks.
set south [concat \
    reg_req reg_write [bus reg_addr 12] [bus reg_wdata 32] reg_ack [bus reg_rdata 32] \
    scan_en [bus scan_in 20] [bus scan_out 20] \
    cmd_valid cmd_ready [bus cmd_data 64] \
    core_clk core_rst_n \
    pred_ready pred_valid pred_last pred_error [bus pred_data 128] \
    rcn_valid rcn_ready [bus rcn_pos 24] [bus rcn_data 128]]
place_edge $south bottom M5 $south_pitch

# North: lanes 0 and 1, the transmit lane, lanes 2 and 3, each clock among its own data bits.
set north {}
foreach group {0 1 tx 2 3} {
    if {$group eq "tx"} {
        set bits [bus tx_data 72]
        lappend north {*}[lrange $bits 0 35] tx_fclk {*}[lrange $bits 36 end]
    } else {
        set bits [bus rx_data$group 36]
        lappend north {*}[lrange $bits 0 17] rx_lclk$group rx_rst_n$group {*}[lrange $bits 18 end]
    }
}
place_edge $north top M5 $north_pitch

# West and east: the through bus on M6, which passes over the outer macro columns.
place_edge [bus thru_in 576] left M6 $side_pitch
place_edge [bus thru_out 576] right M6 $side_pitch

# THROUGH-BUS STAGES
# Stage 1 is kept at mid height in the channel of bank 0 and stage 2 in that of bank 3, so that the
# pin-to-stage hops stay short and the stage-to-stage hop crosses the field on M6.
proc channel_region {name bank stage} {
    set block [ord::get_db_block]
    set left [expr {$::core_margin + [dict get $::group_left $bank] + $::data_width + $::macro_halo}]
    set right [expr {$left + $::bank_channel - 2 * $::macro_halo}]
    set bottom [expr {$::field_middle - $::thru_region_height / 2}]
    set top [expr {$::field_middle + $::thru_region_height / 2}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp "^u_thru\\\\?\\.$stage\\\\?\\." [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    puts "region $name: $count cells of u_thru.$stage"
}
channel_region thru_stage1 0 u_stage1
channel_region thru_stage2 3 u_stage2

# LANE REGIONS
# Each lane's capture flops and elastic buffer are kept in a strip at the north edge under the
# lane's own pins. Left free, the placer drew lane 0's buffer 60 um down into bank 1's channel, and
# its clock tree then needed four levels and about 120 ps of insertion. A region as deep as the
# north band spread the lanes as much.
foreach lane {0 1 2 3} {
    set left 1e9
    set right -1e9
    foreach bterm [$block getBTerms] {
        if {![regexp "^rx_(data$lane\\\[|lclk$lane$|rst_n$lane$)" [$bterm getName]]} continue
        set box [$bterm getBBox]
        set left [expr {min($left, [ord::dbu_to_microns [$box xMin]])}]
        set right [expr {max($right, [ord::dbu_to_microns [$box xMax]])}]
    }
    set left [expr {max($left - $lane_region_margin, $core_margin)}]
    set right [expr {min($right + $lane_region_margin, $core_margin + $core_width)}]
    set top [expr {$core_margin + $core_height}]
    set bottom [expr {$top - $lane_region_height}]
    set region [odb::dbRegion_create $block lane$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
    set group [odb::dbGroup_create $region lane$lane]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "u_link.g_lane?$lane?.u_lane.*" [string map {\\ ""} [$inst getName]]]} {
            $group addInst $inst
            incr count
        }
    }
    puts [format "region lane%d: %d cells, x %.1f to %.1f um" $lane $count $left $right]
}

report_design_area
write_db $build/floorplan.odb
