# PATHS
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set constraints $::env(FUNC_SDC)
set thread_count 8

# LIBRARIES
# Layout is timed at the slow corner of all three thresholds. The SRAM views are typical only.
set lib_dir $platform/lib/NLDM
set liberty_files {}
foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend liberty_files [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] 0]
    }
    lappend liberty_files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
lappend liberty_files $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_128x64.lib

# From the clock tree on, hold is repaired at the fast corner as well. The SRAMs have only their
# typical view, which serves both corners.
set fast_liberty_files {}
foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend fast_liberty_files [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_FF_nldm_*.lib.gz] 0]
    }
    lappend fast_liberty_files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}
lappend fast_liberty_files $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_128x64.lib

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_128x64.lef

# FAx1 is barred as in synthesis: its carry-to-sum arc runs from one output to another, and the
# timing model writer leaves such arcs out (tools/README.rst, Timing models).
set dont_use_cells {*DFFHQx4_* *DFFLQx4_* *DFFASRHQN* *ICG* *DHLx* *DLLx* *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7*}

# FLOORPLAN
# All sizes in um. The core is 5,640 sites by 936 rows, and the die margin is 8 rows, so that the
# die corner and the macros sit on the 2.16 um step where rows and M4 tracks meet.
set site asap7sc7p5t
set core_width 304.56
set core_height 252.72
set core_margin 2.16
set sram_bottom 38.88                  ;# SRAM field from the core's lower edge
set bank_channel 22.0                  ;# between the two columns of a bank group
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14
set utilization_target 52.0
set utilization_limit 56.0

# PINS
set south_pitch 0.576                  ;# 12 M5 tracks
set north_pitch 1.2                    ;# 25 M5 tracks
set side_pitch 0.384                   ;# 6 M6 tracks

# POWER
set rail_width 0.018
set mesh_width 1.2
set mesh_pitch 5.4                     ;# each net; rail ends within 5.9 um of a stack
set mesh_offset 2.7
set sram_strap_width 1.6               ;# M8 over the SRAMs

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25
set place_density 0.50
set max_wire_length 90                ;# cuts the 231.6 um through-bus hop in three; shorter nets are left to timing repair
set scan_chains_core 16
set thru_region_height 60.0
set lane_region_margin 2.0
set lane_region_height 20.0

# CLOCK TREE
set clock_tree_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_wire_layer M5
set clock_max_skew 50.0
set lane_max_skew 15.0
set lane_max_slew 60.0
set hold_margin 20.0                  ;# sign-off's extraction read 12 ps less hold than ours at FF

# ROUTING
set global_route_adjustment {M2 0.50 M3 0.40 M4 0.30 M5 0.25 M6 0.20 M7 0.20}
# Each threshold needs fill of its own implant beside it.
set filler_cells {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${cell}_ASAP7_75t_$vt
    }
}

# ECO
set recovery_slack 60.0               ;# setup slack at SS that a cell needs to take a higher threshold
set recovery_margin 5.0               ;# least setup slack at SS that the swaps leave
set recovery_batch 500

# LOADING
proc read_libraries {} {
    foreach file $::liberty_files {
        read_liberty $file
    }
}

proc read_corner_libraries {} {
    define_corners slow fast
    foreach file $::liberty_files {
        read_liberty -corner slow $file
    }
    foreach file $::fast_liberty_files {
        read_liberty -corner fast $file
    }
}

proc read_timing {} {
    read_sdc $::constraints
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
}
