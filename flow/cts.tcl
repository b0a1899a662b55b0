# Clock tree

source [file join [file dirname [info script]] stages.tcl]
read_db $out/4_place.odb
read_timing_views
read_flow_constraints
set_estimates

set block [ord::get_db_block]

# Buffer the scan enable and the reset bypass, which placement left alone as constants of the func mode
estimate_parasitics -placement
repair_design
detailed_placement

# Cut the SRAM clock pins, so that the tree builder does not give the macros a tree of their own
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "cts: [$inst getName]/clk has no net"
    }
    dict set sram_clocks [$inst getName] [$net getName]
    $pin disconnect
}
puts "cts: [dict size $sram_clocks] SRAM clock pins held off the tree"

# Release the lockup latches, because the tree builder moves every clock sink onto new nets
set lockups {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [string match scan_lockup_* [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend lockups $inst
    }
}

# Build the trees from the set-up's buffers alone, without dummy loads
set_routing_layers -clock $clock_layers -signal $signal_layers
set start [clock seconds]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
puts "cts: tree built in [expr {[clock seconds] - $start}] s"
foreach inst $lockups {
    $inst setDoNotTouch 1
}

# Nets that a root reaches through tree buffers alone
proc tree_nets {root} {
    set found [list $root]
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]

            # Pass the tree's buffers and those that clock net repair adds near the root
            set master [[$inst getMaster] getName]
            if {$master ni $::clock_buffers && ![string match BUF* $master]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found [$output getNet]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

# Registers that meet an SRAM directly or through one cell of logic
proc channel_registers {inst} {
    set registers {}
    set seen [list $inst]
    set front [list $inst]
    for {set depth 0} {$depth < 2} {incr depth} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
                if {[[$iterm getMTerm] getName] in {clk CLK}} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue

                # Skip enables and resets, whose fanout reaches far beyond the channel
                if {[llength [$net getITerms]] > 16} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour in $seen} continue
                    lappend seen $neighbour
                    if {[is_register $neighbour]} {
                        lappend registers $neighbour
                    } elseif {![[$neighbour getMaster] isBlock]} {
                        lappend next $neighbour
                    }
                }
            }
        }
        set front $next
    }
    return $registers
}

proc driver_distance {net x y} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 1000000000000
    }
    lassign [[$driver getInst] getLocation] dx dy
    return [expr {abs($dx - $x) + abs($dy - $y)}]
}

# Hang each SRAM on the nearby leaf that clocks most of its channel registers, else on the nearest leaf
set reach [expr {30 * [$block getDbUnitsPerMicron]}]

set report [open $out/5_cts.srams w]
dict for {name root_name} $sram_clocks {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaves {}
    foreach net [tree_nets [$block findNet $root_name]] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
                lappend leaves $net
                break
            }
        }
    }
    if {[llength $leaves] == 0} {
        error "cts: no register leaf among [llength [tree_nets [$block findNet $root_name]]] nets under $root_name for $name"
    }
    set channel [channel_registers $inst]
    set scored {}
    foreach net $leaves {
        set shared 0
        foreach register $channel {
            if {[[$register findITerm CLK] getNet] eq $net} {
                incr shared
            }
        }
        lappend scored [list $net $shared [driver_distance $net $x $y]]
    }
    set near {}
    foreach item $scored {
        if {[lindex $item 2] <= $reach} {
            lappend near $item
        }
    }
    if {[llength $near] > 0} {
        set best [lindex [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $near]] 0]
    } else {
        set best [lindex [lsort -integer -index 2 $scored] 0]
    }
    lassign $best net shared distance
    $pin connect $net

    # Drive the leaf with the root buffer type, since an SRAM clock pin loads it like about fifty registers
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] getName] in $clock_buffers} {
        $driver swapMaster [[ord::get_db] findMaster $clock_root_buffer]
    }
    set line [format "%s leaf %s shares %d of %d channel registers, driver %.1f um away" \
        $name [$net getName] $shared [llength $channel] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
    puts $report $line
    puts "cts: $line"
}
close $report

# Keep clock nets to the set-up's cells; clock net repair picks its buffers from every flavour
set swapped 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $clock_buffers || $master in $clock_gates || $master in $clock_inverters} continue
    regsub {_ASAP7_75t_\w+$} $master {} base
    set twin [lsearch -inline -glob $clock_buffers ${base}_ASAP7_75t_*]
    if {$twin eq ""} {
        error "cts: [$inst getName] ($master) drives clock net [$net getName] and has no twin in the clock buffer list"
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr swapped
}
puts "cts: $swapped clock buffers moved to the set-up's flavour"

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints again on the built tree, which moves port delays to the mean register arrival
set ::clock_tree_built 1
read_flow_constraints
report_clock_skew -setup -scenes slow > $out/5_cts.skew
report_clock_skew -hold -scenes fast >> $out/5_cts.skew
report_stage 5_cts_tree

# Repair setup, then hold at both corners
set start [clock seconds]
if {$::env(SETUP_REPAIR) eq "skip"} {
    puts "WARNING: setup repair skipped, as SETUP_REPAIR asks"
} else {
    repair_timing -setup -setup_margin 10 {*}$::env(SETUP_REPAIR)
}
puts "cts: setup repair in [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_hold 10
puts "cts: hold repair in [expr {[clock seconds] - $start}] s"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -setup -scenes slow >> $out/5_cts.skew
report_clock_skew -hold -scenes fast >> $out/5_cts.skew
report_stage 5_cts
write_db $out/5_cts.odb
