#!/usr/bin/env tclsh
# SLVT share of standard cells

set netlist [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/zws_top/6_final.v"}]
set limit [expr {[llength $argv] > 1 ? [lindex $argv 1] : 32.0}]

if {![string is double -strict $limit] || $limit < 0 || $limit > 100} {
    puts "slvt_share: FAIL: limit '$limit' is not a percentage"
    exit 1
}
if {![file exists $netlist]} {
    puts "slvt_share: FAIL: no netlist $netlist"
    exit 1
}
puts "slvt_share: reading $netlist"

# Count instances by Vt flavour; taps and fillers are not in the netlist
set handle [open $netlist]
set counts [dict create L 0 R 0 SL 0]
set macros 0
set unknown {}
foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\(} $line -> master]} continue
    if {$master in {module input output inout wire assign}} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    } elseif {[string match fakeram* $master]} {
        incr macros
    } else {
        dict incr unknown $master
    }
}
close $handle

# Stop on a cell of no known Vt flavour
if {[dict size $unknown] > 0} {
    dict for {master count} $unknown {
        puts "slvt_share: $count instances of $master, which is no ASAP7 standard cell or SRAM macro"
    }
    puts "slvt_share: FAIL: [dict size $unknown] unknown cell types in $netlist"
    exit 1
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
    puts "slvt_share: FAIL: no ASAP7 standard cells found in $netlist"
    exit 1
}
puts "slvt_share: $macros SRAM macros left out"
dict for {flavour count} $counts {
    puts [format "slvt_share: %-2s %6d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
    puts [format "slvt_share: FAIL: SLVT %.1f%% of %d cells, limit %.1f%%" $share $total $limit]
    exit 1
}
puts [format "slvt_share: PASS: SLVT %.1f%% of %d cells, limit %.1f%%" $share $total $limit]
