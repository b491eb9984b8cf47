source [file dirname [info script]]/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]

# The port budgets count from the register nearest the mean clock arrival, which the constraints pick
# when they are read, for the corners loaded. Sign-off reads them in one open-timer session for each
# corner, so each corner's file is written from such a session on the final netlist and SPEF. The
# layout tool is not used here because it picks from the rising-edge registers alone.
set corner $::env(CORNER)
foreach file $lef_files {
    read_lef $file
}
foreach file [expr {$corner eq "fast" ? $fast_liberty_files : $liberty_files}] {
    read_liberty $file
}
read_verilog $build/final/hailsham_ibc.v
link_design hailsham_ibc
read_spef $build/final/hailsham_ibc.spef

set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set views $build/views
file mkdir $views
set written $views/hailsham_ibc_${mode}_$corner.sdc
write_sdc -no_timestamp $written.raw

# The driving cell is named without its library, whose name differs from that of its file and
# between kit versions.
set source [open $written.raw r]
set copy [open $written w]
foreach line [split [string trimright [read $source] "\n"] "\n"] {
    regsub { -library \S+} $line {} line
    puts $copy $line
}
close $source
close $copy
file delete $written.raw
