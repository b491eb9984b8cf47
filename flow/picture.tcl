source [file dirname [info script]]/settings.tcl

# The drawing shows cells only where the supply wires leave room, so it reads a copy of the DEF
# without the supply nets and their pins.
set source [open $::env(DEF) r]
set copy [open $build/picture.def w]
set skip 0
while {[gets $source line] >= 0} {
    if {[regexp {^SPECIALNETS} $line]} {
        set skip 1
    } elseif {!$skip && [regexp {^ *- (VDD|VSS) } $line]} {
        set skip 2
    }
    if {!$skip} {
        puts $copy $line
    }
    if {($skip == 1 && [regexp {^END SPECIALNETS} $line]) || ($skip == 2 && [regexp {;\s*$} $line])} {
        set skip 0
    }
}
close $source
close $copy

foreach file $lef_files {
    read_lef $file
}
read_def $build/picture.def
save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1500}] $::env(IMAGE)
