source [file dirname [info script]]/../flow/settings.tcl

foreach file $lef_files {
    read_lef $file
}
read_def $::env(DEF)

# Cells, taps and macros over the core; fill and decap cells do not count.
set block [ord::get_db_block]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0} {
    puts "utilization check: no core area"
    exit 1
}
set utilization [expr {100.0 * $used / $core_area}]
set pass [expr {$utilization <= $utilization_limit && $utilization >= $utilization_target - 4}]
puts [format "%-34s %-12s %-16s %s" "utilization (%)" [format %.1f $utilization] \
    [format "about %.0f, at most %.0f" $utilization_target $utilization_limit] [expr {$pass ? "ok" : "MISS"}]]
exit [expr {$pass ? 0 : 1}]
