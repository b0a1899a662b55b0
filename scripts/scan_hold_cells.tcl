# Hold cells on scan-only paths

source [file join [file dirname [info script]] .. flow load.tcl]
if {![info exists hold_cells] || [llength $hold_cells] == 0} {
    puts "scan_hold: FAIL: $::env(TECH_DIR)/cells.tcl gives no hold cell list (hold_cells)"
    exit 1
}
set stem [expr {[info exists ::env(HOLD_STEM)] ? $::env(HOLD_STEM) : "6_final"}]
set database $out/$stem.odb
if {![file exists $database]} {
    puts "scan_hold: FAIL: no database $database"
    exit 1
}
puts "scan_hold: reading $database"
read_db $database
set block [ord::get_db_block]

# Collect the pins that a cell's output reaches through buffers and delay cells: {master/pin ...}, or port names
proc loads_after {inst} {
    set ends {}
    set front {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 64 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach net $front {
            foreach bterm [$net getBTerms] {
                lappend ends "port [$bterm getName]"
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[regexp {^(BUF|HB)} $master]} {
                    set output [[$load findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                        continue
                    }
                }
                lappend ends "$master/[[$iterm getMTerm] getName]"
            }
        }
        set front $next
    }
    if {[llength $front] > 0} {
        lappend ends "deeper than 64 buffers"
    }
    return $ends
}

proc scan_input {end} {
    return [regexp {^SDF[HL]\w*/SI$} $end]
}

# Sort every hold cell by the pins that its output reaches
puts "scan_hold: sorting the hold cells of [llength $hold_cells] masters"
set total 0
set scan_only 0
set mixed 0
set open_cells 0
set by_master {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $hold_cells} continue
    incr total
    set ends [loads_after $inst]
    set scan_ends 0
    foreach end $ends {
        incr scan_ends [scan_input $end]
    }
    if {[llength $ends] == 0} {
        incr open_cells
    } elseif {$scan_ends == [llength $ends]} {
        incr scan_only
        dict incr by_master $master
    } elseif {$scan_ends > 0} {
        incr mixed
    }
}
if {$total == 0} {
    puts "scan_hold: $database holds no hold cells"
}

# Write the summary
set share [expr {$total ? 100.0 * $scan_only / $total : 0.0}]
set report [open $out/$stem.scan_hold w]
puts $report [format "hold_cells %d" $total]
puts $report [format "scan_only %d" $scan_only]
puts $report [format "scan_and_other %d" $mixed]
puts $report [format "other %d" [expr {$total - $scan_only - $mixed - $open_cells}]]
puts $report [format "driving_nothing %d" $open_cells]
dict for {master count} $by_master {
    puts $report [format "scan_only_%s %d" $master $count]
}
close $report
puts [format "scan_hold: %d of %d hold cells (%.1f%%) reach only scan inputs, %d reach scan inputs and other pins, %d drive nothing" \
    $scan_only $total $share $mixed $open_cells]
puts "scan_hold: report in $out/$stem.scan_hold"
