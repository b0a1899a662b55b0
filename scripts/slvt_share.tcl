#!/usr/bin/env tclsh
# SLVT share of standard cells

set netlist [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/zws_top/6_final.v"}]
set limit 32.0

if {![file exists $netlist]} {
    puts "slvt_share: FAIL: no netlist $netlist"
    exit 1
}
puts "slvt_share: reading $netlist"

# Count instances by Vt flavour; taps and fillers are not in the netlist
set handle [open $netlist]
set counts [dict create L 0 R 0 SL 0]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*\S+_ASAP7_75t_(L|R|SL)\s} $line -> flavour]} {
        dict incr counts $flavour
    }
}
close $handle

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
    puts "slvt_share: FAIL: no ASAP7 standard cells found in $netlist"
    exit 1
}
dict for {flavour count} $counts {
    puts [format "slvt_share: %-2s %6d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
    puts [format "slvt_share: FAIL: SLVT %.1f%% of %d cells, limit %.0f%%" $share $total $limit]
    exit 1
}
puts [format "slvt_share: PASS: SLVT %.1f%% of %d cells, limit %.0f%%" $share $total $limit]
