# Floorplan and scan targets

set out [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/zws_top"}]
set tech [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/4_place.odb"}]
set started "$out/2_2_scan.odb"
source $tech/cells.tcl

# Print each result and count the failures
set failures 0
proc result {name passed text} {
    puts [format "%-5s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failures
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Trace a clock net back through gates and buffers to its port
proc clock_port {net} {
    for {set step 0} {$step < 32} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [$source findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return "unknown"
}

# Check the starting utilization and outline before placement
puts "check: reading $started"
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $started
set block [[$start_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set start_utilization [expr {100.0 * $area / ($core_width * $core_height)}]
puts [format "INFO  utilization    %.1f%% of the core at the start" $start_utilization]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
result outline [expr {abs($die_width - 346.032) < 0.001 && abs($die_height - 177.120) < 0.001
    && abs($core_width - 341.712) < 0.001 && abs($core_height - 172.800) < 0.001}] \
    [format "die %.3f x %.3f um, core %.3f x %.3f um, the outline fixed at RTL freeze" $die_width $die_height $core_width $core_height]
odb::dbDatabase_destroy $start_db

# Read the placed database
puts "check: reading $placed"
read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# Collect macros by master, with the side that their pins face
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set facing [expr {$orient in {R0 MX} ? "west" : "east"}]
    dict set macros [$inst getName] [list [[$inst getMaster] getName] $orient $facing \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set counts {}
dict for {name macro} $macros {
    dict incr counts [lindex $macro 0]
}
set expected {fakeram_256x128 8 fakeram_256x64 2 fakeram7_128x64 1 fakeram7_256x34 1 fakeram7_256x32 1}
set matched 1
dict for {master count} $expected {
    if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
        set matched 0
    }
}
result macros $matched "[dict size $macros] macros: $counts"

# Check the staging pairs west to east, the west one facing east across a 12 um channel
set staging {}
dict for {name macro} $macros {
    if {[lindex $macro 0] eq "fakeram_256x128"} {
        lappend staging [linsert $macro 0 $name]
    }
}
set staging [lsort -real -index 4 $staging]
set orientation_ok [expr {[llength $staging] == 8}]
set channels {}
set row_left 1e9
set row_right -1e9
for {set bank 0} {$bank < [llength $staging] / 2} {incr bank} {
    set west [lindex $staging [expr {2 * $bank}]]
    set east [lindex $staging [expr {2 * $bank + 1}]]
    set channel [expr {[lindex $east 4] - [lindex $west 6]}]
    lappend channels [format %.2f $channel]
    if {[lindex $west 3] ne "east" || [lindex $east 3] ne "west" || abs($channel - 12.0) > 0.5} {
        set orientation_ok 0
    }
    set row_left [expr {min($row_left, [lindex $west 4])}]
    set row_right [expr {max($row_right, [lindex $east 6])}]
}
foreach macro $staging {
    set centre [expr {([lindex $macro 5] + [lindex $macro 7]) / 2.0}]
    if {abs($centre - ($core_bottom + $core_top) / 2.0) > 1.0} {
        set orientation_ok 0
    }
}
result staging_row $orientation_ok "bank channels $channels um, pins facing each channel, row centred"

# Check that small macros sit flush with an edge, facing the logic at their end of the row
set small_ok 1
dict for {name macro} $macros {
    lassign $macro master orient facing x0 y0 x1 y1
    if {$master eq "fakeram_256x128"} continue
    set flush [expr {abs($y0 - $core_bottom) < 0.01 || abs($y1 - $core_top) < 0.01}]
    set end [expr {$x1 <= $row_left ? "west" : ($x0 >= $row_right ? "east" : "row")}]
    if {!$flush || $facing ne $end || $orient ni {R0 MY}} {
        puts "check: $name ($master $orient) at $x0 $y0 is not flush or faces $facing at the $end end"
        set small_ok 0
    }
}
result small_macros $small_ok "descriptors and tags west, page groups and spill map east, flush with an edge"

# Check the keep-out around every macro
set halo_x 2.0
set halo_y 1.0
set intruders 0
dict for {name macro} $macros {
    lassign $macro master orient facing x0 y0 x1 y1
    set keep [list [expr {round(($x0 - $halo_x) * $dbu)}] [expr {round(($y0 - $halo_y) * $dbu)}] \
        [expr {round(($x1 + $halo_x) * $dbu)}] [expr {round(($y1 + $halo_y) * $dbu)}]]
    dict set keepouts $name $keep
}

# Rows are what legalization places on, so none may reach into a keep-out
set row_intrusions 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict for {name keep} $keepouts {
        lassign $keep x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            if {$row_intrusions < 10} {
                puts "check: row [$row getName] reaches into the keep-out of $name"
            }
            incr row_intrusions
        }
    }
}

# Judge cell positions on a legal placement only, since global placement overlaps the keep-outs that legalization then clears
set legal [expr {![info exists ::env(CHECK_GLOBAL)] || !$::env(CHECK_GLOBAL)}]
if {$legal} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict for {name keep} $keepouts {
            lassign $keep x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                if {$intruders < 10} {
                    puts "check: [$inst getName] lies within the keep-out of $name"
                }
                incr intruders
            }
        }
    }
} else {
    puts "check: global placement, so cell positions in the keep-outs are not judged here; make check judges them after legalization"
}
result keepouts [expr {$intruders == 0 && $row_intrusions == 0}] \
    "$row_intrusions rows and [expr {$legal ? $intruders : "unjudged"}] cells within $halo_x um (x) or $halo_y um (y) of a macro"

# Check pin sides and layers against the port table
set sides {
    west {cmd_* s_axis_* cpl_* clk_core rst_core_n}
    east {m_axi_* prog_*}
    north {rrb_out_* reg_* clk_reg rst_reg_n}
    south {rrb_in_* clk_rrb rst_rrb_n scan_* test_mode}
}
set layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set misplaced 0
set through_misplaced 0
set pin_counts {west 0 east 0 north 0 south 0}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    set pins [$bterm getBPins]
    if {$side eq "" || [llength $pins] != 1} {
        puts "check: $name has no side in the port table or not one pin"
        incr misplaced
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set touches [dict create \
        west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
    if {![dict get $touches $side] || $layer ni [dict get $layers $side]} {
        if {$misplaced < 10} {
            puts "check: $name is on $layer away from the $side edge"
        }
        incr misplaced
        continue
    }
    dict incr pin_counts $side

    # Check that through-bus pins lie over the staging macros, clear of the bank channels
    if {[string match rrb_* $name] && ![string match *_n $name] && $name ne "clk_rrb"} {
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set over 0
        foreach macro $staging {
            if {$x > [lindex $macro 4] && $x < [lindex $macro 6]} {
                set over 1
            }
        }
        if {!$over} {
            incr through_misplaced
        }
    }
}
result pin_sides [expr {$misplaced == 0}] "$pin_counts, $misplaced off their side or layer"
result through_bus [expr {$through_misplaced == 0}] "$through_misplaced through-bus pins outside the staging macros' span"

# Check that signals use M1 to M7 and that M8 and M9 carry supplies alone
set allowed {M1 M2 M3 M4 M5 M6 M7}
lassign [split $signal_layers -] bottom top
set layers_ok [expr {$bottom in $allowed && $top in $allowed}]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "M9"} {
                    set layers_ok 0
                }
            } elseif {$layer ni $allowed} {
                set layers_ok 0
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[[$shape getTechLayer] getName] ni $allowed} {
                set layers_ok 0
            }
        }
    }
}
result layers $layers_ok "signal layers $signal_layers, supply pins on M9"

# Count cells barred by the technology set-up
set barred 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [concat $dont_use $hold_cells]} {
        incr barred
    }
}
result cells [expr {$barred == 0}] "$barred sub-unit-drive, delay or no-scan-twin cells before hold repair"

# Count scan flops
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[regexp {^DFF} $master]} {
        lappend plain_flops [$inst getName]
    }
}

# Find the next chain element behind a net, through buffers and inverters
proc chain_next {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set further {}
        set output ""
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SI" && [string match SDFH* $master]} {
                    return [list flop $inst]
                }
                if {$pin eq "D" && [string match DLL* $master]} {
                    return [list latch $inst]
                }
                if {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                    lappend further [[$inst findITerm Y] getNet]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    set output $bterm
                }
            }
        }
        if {$output ne ""} {
            return [list port $output]
        }
        set nets $further
    }
    return {}
}

# Trace each chain from its scan input to its scan output
set lengths {}
set seen {}
set chains_ok 1
for {set chain 0} {$chain < 24} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set previous_clock ""
    set latched 0
    set reached ""
    while {$net ne "NULL"} {
        lassign [chain_next $net] kind next
        if {$kind eq "port"} {
            set reached [$next getName]
            break
        }
        if {$kind eq "latch"} {
            set latched 1
            set net [[$next findITerm Q] getNet]
            continue
        }
        if {$kind ne "flop"} break
        if {[dict exists $seen [$next getName]]} {
            puts "check: chain $chain meets [$next getName] a second time"
            set chains_ok 0
            break
        }
        dict set seen [$next getName] $chain
        set clock [clock_port [[$next findITerm CLK] getNet]]
        if {$previous_clock ne "" && $clock ne $previous_clock && !$latched} {
            puts "check: chain $chain passes from $previous_clock to $clock without a lockup latch"
            set chains_ok 0
        }
        set previous_clock $clock
        set latched 0
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$length == 0 || $reached ne "scan_out\[$chain\]"} {
        puts "check: chain from scan_in\[$chain\] does not reach a scan output ($length flops)"
        set chains_ok 0
    }
    lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
result scan_chains [expr {$chains_ok && $spread <= 5.0}] \
    [format "24 chains of %d to %d flops (%.1f%% apart)" $shortest $longest $spread]
result scan_flops [expr {[dict size $seen] == $scan_flops}] \
    "[dict size $seen] of $scan_flops scan flops on chains, [llength $plain_flops] plain flops left off"

# Count the scan enable pins that the scan_en port reaches through buffers
set enabled 0
set nets [list [[$block findBTerm scan_en] getNet]]
for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* $master]} {
                incr enabled
            } elseif {[regexp {^BUF} $master]} {
                lappend further [[$inst findITerm Y] getNet]
            }
        }
    }
    set nets $further
}
result scan_enable [expr {$enabled == $scan_flops}] "$enabled of $scan_flops scan flops on scan_en"

if {$failures > 0} {
    puts "check: $failures checks failed"
    exit 1
}
puts "check: every floorplan and scan target holds"
