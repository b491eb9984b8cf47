source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_db $build/floorplan.odb

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 are stacked straight up to the vertical M9 straps, which are the block's supply
# pins. M8 runs parallel to the rails and would cut a rail off from M9 wherever it lay over one of
# the other net, so it is used only over the SRAM field. M3 to M7 carry only the stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}

# The default via arrays break the cut spacing of V6 and of the M8 to M9 vias, so the cuts are
# spread to a 0.114 um pitch. The pads of the stack are kept at minimum width, because a pad as
# wide as the M9 strap breaks the 0.64 um maximum width of M7.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -min_width_layers {M3 M4 M5 M6 M7 M8}

# SRAM GRID
# The SRAM supplies are M4 stripes along the macro. Short M5 straps cross them and join the M8
# straps over the macro, which cross the M9 straps of the core grid.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_128x64} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid sram -layer M8 -width $sram_strap_width -spacing 2.0 -pitch 7.2 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.114 -min_width_layers {M6}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen

# The technology's rule for M7 to M8 vias gives M7 no enclosure, so a column of V7 cuts ends flush
# with its M7 pad, and the deck wants 11 nm on two opposite sides of each cut. Every generated V7
# via gets 11 nm along M7, as the M6 to M7 vias already have.
foreach via [[ord::get_db_block] getVias] {
    if {![$via hasParams]} {
        continue
    }
    set params [$via getViaParams]
    if {[[$params getBottomLayer] getName] eq "M7" && [$params getYBottomEnclosure] < [ord::microns_to_dbu 0.011]} {
        $params setYBottomEnclosure [ord::microns_to_dbu 0.011]
        $via setViaParams $params
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
