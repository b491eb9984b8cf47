source [file dirname [info script]]/../flow/settings.tcl

foreach file $lef_files {
    read_lef $file
}
read_def $::env(DEF)

# Standard cells with logic only: taps, fill, decap and macros do not count.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
if {$cells == 0} {
    puts "SLVT check: no cells found"
    exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set limit 35.0
puts [format "%-34s %-12s %-16s %s" "SLVT cells (%)" [format "%.1f (%d of %d)" $share $slvt $cells] \
    "at most $limit" [expr {$share <= $limit ? "ok" : "MISS"}]]
exit [expr {$share <= $limit ? 0 : 1}]
