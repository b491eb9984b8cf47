source [file dirname [info script]]/settings.tcl

read_db $build/pdn.odb

# SCAN TWINS
# Each flop becomes the scan flop of the same edge, size and threshold: DFFHQNx* to SDFHx* and the
# falling-edge DFFLQNx* to SDFLx*. Both keep D, CLK and QN, and SE joins scan_en. SI stays open until
# the chains are stitched after the first placement. A flop keeps its name and its floorplan group.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set left_plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
        if {[regexp {^DFF} $master]} {
            lappend left_plain "[$inst getName] ($master)"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]

    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    incr swapped
}

puts "scan swap: $swapped flops"
if {[llength $left_plain]} {
    error "flops without a scan twin: [lrange $left_plain 0 9]"
}

write_db $build/scan.odb
