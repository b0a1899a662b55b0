#!/usr/bin/env tclsh
# Stage setup margins

set out [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/zws_top"}]
set table [expr {[llength $argv] > 1 ? [lindex $argv 1] : "flow/margins.tcl"}]
set default_sdc [expr {[info exists env(SDC_FUNC)] ? $env(SDC_FUNC) : "constraints/zws_top.func.sdc"}]
set sdc [expr {[llength $argv] > 2 ? [lindex $argv 2] : $default_sdc}]

if {![file exists $table]} {
    puts "margin_check: FAIL: no margin table $table"
    exit 1
}
source $table
if {![array exists setup_margin] || [array size setup_margin] == 0} {
    puts "margin_check: FAIL: $table sets no setup_margin"
    exit 1
}

# Take the clock names from the constraints, so that a report without a clock fails
if {![file exists $sdc]} {
    puts "margin_check: FAIL: no constraints $sdc"
    exit 1
}
set handle [open $sdc]
set matches [regexp -all -inline -line {^\s*create_clock\s.*-name\s+(\S+)} [read $handle]]
close $handle
set clocks [lsort -unique [lmap {line name} $matches {set name}]]
if {[llength $clocks] == 0} {
    puts "margin_check: FAIL: $sdc creates no clock"
    exit 1
}
puts "margin_check: clocks [join $clocks {, }] from $sdc, stages [join [lsort [array names setup_margin]] {, }]"

set failures 0
foreach stage [lsort [array names setup_margin]] {
    set margin $setup_margin($stage)
    set report $out/$stage.rpt
    if {![file exists $report]} {
        puts "margin_check: FAIL: $stage has no report $report"
        incr failures
        continue
    }

    # Read each clock's setup WNS
    set handle [open $report]
    set seen {}
    foreach line [split [read $handle] "\n"] {
        if {![string match wns_* $line]} continue
        if {![regexp {^wns_(\S+)\s+(\S+)\s+ps$} $line -> clock value]} {
            puts "margin_check: FAIL: $report has an unreadable line '$line'"
            incr failures
            continue
        }
        lappend seen $clock
        if {![string is double -strict $value]} {
            puts "margin_check: FAIL: $stage $clock WNS reads '$value'"
            incr failures
        } elseif {$value < $margin} {
            puts [format "margin_check: FAIL: %s %s WNS %.1f ps, margin %.1f ps" $stage $clock $value $margin]
            incr failures
        } else {
            puts [format "margin_check: %s %s WNS %.1f ps, margin %.1f ps, met" $stage $clock $value $margin]
        }
    }
    close $handle
    foreach clock $clocks {
        if {$clock ni $seen} {
            puts "margin_check: FAIL: $report has no wns_$clock line"
            incr failures
        }
    }
}

if {$failures > 0} {
    puts "margin_check: FAIL: $failures [expr {$failures == 1 ? "problem" : "problems"}]"
    exit 1
}
puts "margin_check: PASS"
