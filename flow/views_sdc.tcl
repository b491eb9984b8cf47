source [file dirname [info script]]/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]

# The port budgets count from the register nearest the mean clock arrival, which the constraints pick
# when they are read. Both corners and the parasitics are loaded first, so that the register written
# is the one nearest the mean at both corners.
read_corner_libraries
read_db $build/eco.odb
read_spef $build/final/hailsham_ibc.spef

set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set views $build/views
file mkdir $views
set written $views/hailsham_ibc_$mode.sdc
write_sdc -no_timestamp $written.raw

# The driving cell is named without its library, which is the slow one here, so that the file serves
# the fast corner as well.
set source [open $written.raw r]
set copy [open $written w]
foreach line [split [string trimright [read $source] "\n"] "\n"] {
    regsub { -library \S+} $line {} line
    puts $copy $line
}
close $source
close $copy
file delete $written.raw
