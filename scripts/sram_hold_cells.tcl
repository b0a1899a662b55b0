# Hold cells in front of each SRAM input pin

source [file join [file dirname [info script]] .. flow load.tcl]
set stem [expr {[info exists ::env(HOLD_STEM)] ? $::env(HOLD_STEM) : "6_final"}]
set database $out/$stem.odb
if {![file exists $database]} {
    puts "sram_hold: FAIL: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# Count hold cells back from one pin through single-input cells
proc hold_cells_before {iterm} {
    set count 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1} break
        if {[string match hold* [$inst getName]] || [[$inst getMaster] getName] in $::hold_cells} {
            incr count
        }
        set net [[lindex $inputs 0] getNet]
    }
    return $count
}

set report [open $out/$stem.sram_hold w]
puts $report [format "%-55s %6s %8s %8s %6s" macro pins cells per_pin max]
set all_pins 0
set all_cells 0
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set pins 0
    set cells 0
    set most 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] eq "clk"} continue
        set count [hold_cells_before $iterm]
        incr pins
        incr cells $count
        set most [expr {max($most, $count)}]
    }
    set line [format "%-55s %6d %8d %8.2f %6d" [$inst getName] $pins $cells [expr {$pins ? double($cells) / $pins : 0}] $most]
    puts $report $line
    puts "sram_hold: $line"
    incr all_pins $pins
    incr all_cells $cells
}
if {$macros == 0 || $all_pins == 0} {
    close $report
    puts "sram_hold: FAIL: $database has no SRAM input pins"
    exit 1
}
set summary [format "total %d macros, %d input pins, %d hold cells, %.2f per pin" $macros $all_pins $all_cells [expr {double($all_cells) / $all_pins}]]
puts $report $summary
close $report
puts "sram_hold: $summary"
puts "sram_hold: report in $out/$stem.sram_hold"
