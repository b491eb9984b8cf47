lassign $argv file_list top sdc_file out_dir threads
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $threads

# LIBRARIES
# As in synth.tcl, so that the patch maps to the cells and thresholds of the base.
foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# CELL CHOICE
# The bars of synth.tcl. The patch's flops are swapped for scan flops in the layout stage.
set_dont_use {*DFFHQx4_* *DFFLQx4_* *DFFASRHQN* *SDFH* *SDFL* *ICG* *DHLx* *DLLx* *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_layout_estimate -figures {leak_price 0.08}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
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

read_rtl -top $top {*}$sources
link_design $top
read_sdc $sdc_file

# BUILD
synthesize
report_results
write_netlist $out_dir/$top.v
write_register_record -flat $out_dir/$top.registers.tsv
report_cell_usage -flat > $out_dir/$top.cell_usage.txt
