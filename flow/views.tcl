source [file dirname [info script]]/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]

# One corner a session: with both loaded, the fast model would take slow clock-to-output delays.
set corner $::env(CORNER)
set files [expr {$corner eq "fast" ? $fast_liberty_files : $liberty_files}]
foreach file $files {
    read_liberty $file
}
read_db $build/eco.odb

# The model is written from the constraints without their driving cells, which would otherwise be
# counted into every arc from an input.
set views $build/views
file mkdir $views
set source [open $constraints r]
set copy [open $views/model.sdc w]
foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell} $line]} {
        puts $copy $line
    }
}
close $source
close $copy

# Settings of the layout tool's own timer, so that the model is timed as sign-off times the netlist.
if {[info exists ::env(TIMER_SETTINGS)] && $::env(TIMER_SETTINGS) ne ""} {
    source $::env(TIMER_SETTINGS)
}

set ::clock_tree_built 1
read_sdc $views/model.sdc
read_spef $build/final/hailsham_ibc.spef
write_timing_model -library_name hailsham_ibc_$corner $views/hailsham_ibc_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/hailsham_ibc.lef
}
