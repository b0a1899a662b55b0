#!/usr/bin/env tclsh
# Stage setup margins

set out [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/zws_top"}]
set table [expr {[llength $argv] > 1 ? [lindex $argv 1] : "flow/margins.tcl"}]

if {![file exists $table]} {
    puts "margin_check: FAIL: no margin table $table"
    exit 1
}
source $table
if {![array exists setup_margin] || [array size setup_margin] == 0} {
    puts "margin_check: FAIL: $table sets no setup_margin"
    exit 1
}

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
    set found 0
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^wns_(\S+)\s+(\S+)\s+ps$} $line -> clock value]} continue
        incr found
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
    if {$found == 0} {
        puts "margin_check: FAIL: $report has no wns_ line"
        incr failures
    }
}

if {$failures > 0} {
    puts "margin_check: FAIL: $failures problems"
    exit 1
}
puts "margin_check: PASS"
