source [file dirname [info script]]/../flow/settings.tcl

# One corner at a time, as sign-off times it: a forwarded clock would otherwise mix the corners.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set files [expr {$corner eq "fast" ? $fast_liberty_files : $liberty_files}]

foreach file $lef_files {
    read_lef $file
}
foreach file $files {
    read_liberty $file
}
read_def $::env(DEF)

# The parasitics come first, because the constraints take their port budgets from the mean clock
# arrival at the port registers, which must be the extracted one.
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    error "no parasitics: SPEF is not set or missing"
}
set ::clock_tree_built 1
read_sdc $constraints

proc arrival {pin edge} {
    get_property $pin arrival_$edge
}
