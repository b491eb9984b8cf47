# SDC commands, with the Tcl list that SDC allows
set allowed {
    current_design create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
    set_input_delay set_output_delay set_driving_cell set_load set_case_analysis set_timing_derate
    set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups set_input_transition
    set_max_transition set_max_capacitance set_max_fanout set_clock_latency set_clock_transition
    set_disable_timing set_units set_wire_load_model
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
    all_registers list
}

set path [lindex $argv 0]
set name [file tail $path]
if {![file isfile $path]} {
    puts "$name: no such file"
    exit 1
}
set file [open $path r]
set text [read $file]
close $file

set statements 0
set commands {}
set refused {}
set statement ""
foreach line [split $text "\n"] {
    if {$statement eq "" && [regexp {^\s*(#|$)} $line]} continue
    append statement $line "\n"
    if {[string index $line end] eq "\\" || ![info complete $statement]} continue
    incr statements

    # Names in braces are taken out before the search, since pin names hold brackets and dollar signs.
    set bare $statement
    while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
    set words [lindex [regexp -inline {^\s*([A-Za-z_:]+)} $bare] 1]
    lappend words {*}[lmap {match word} [regexp -all -inline {\[([A-Za-z_:]+)} $bare] { set word }]
    foreach word $words {
        dict incr commands $word
        if {$word ni $allowed} {
            lappend refused "'$word' in: [string trim $statement]"
        }
    }
    if {[string first "\$" $bare] >= 0} {
        lappend refused "a variable in: [string trim $statement]"
    }
    set statement ""
}
if {$statement ne ""} {
    lappend refused "an unfinished statement at the end"
}

foreach reason [lrange $refused 0 4] {
    puts "$name: [string range [regsub -all {\s+} $reason " "] 0 120]"
}
if {[llength $refused] || $statements == 0} {
    puts "$name: $statements statements, [llength $refused] refused, not plain SDC"
    exit 1
}
puts "$name: $statements statements of plain SDC ([join [lsort [dict keys $commands]] {, }])"
