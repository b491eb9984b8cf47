lassign $argv file_list sdc_file out_dir threads
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $threads

# LIBRARIES
# Slow corner of all three thresholds; the SRAM views come last because the first file sets the units.
foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram_256x128.lef
read_lef -library $platform/lef/fakeram7_128x64.lef
flow_source $platform/setRC.tcl

# CELL CHOICE
# Every flop must have a scan twin for the swap after the floorplan: DFFHQx4 and DFFLQx4 have a
# true output that SDFH and SDFL lack, and the set-reset flop has none. Scan flops and clock gates
# come only from the RTL and the scan swap. The fractional sizes are barred as in the platform,
# because they crowd the pins of a row. FAx1 is the one cell left with an arc from one output to
# another (CON to SN), which write_timing_model leaves out of the block's model (README.rst, Timing
# models); the adders map to gates instead.
set_dont_use {*DFFHQx4_* *DFFLQx4_* *DFFASRHQN* *SDFH* *SDFL* *ICG* *DHLx* *DLLx* *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Low-threshold cells cost leakage, so they are counted as somewhat larger than their twins. The
# scoreboard check still takes SLVT where nothing slower meets the clock.
set_layout_estimate -figures {leak_price 0.08}

# REGISTERS
# Registers keep their names and stored polarity, so that the scan chains, the floorplan queries and
# the equivalence check find them as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Only the clock gates of the RTL are used, since an inferred gate would have its test enable tied
# low and stop the shift clock.
set_clock_gating -off

# DESIGN
set sources {}
set channel [open $file_list r]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend sources $line
}
close $channel

read_rtl -top hailsham_ibc {*}$sources
link_design hailsham_ibc

# The transmit clock gate may be always enabled, and would then be removed.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/synth.v
write_register_record -flat $out_dir/registers.tsv
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
