# Timing ECO plan

source [file join [file dirname [info script]] stages.tcl]
read_db $out/6_final.odb
set ::clock_tree_built 1
read_timing_views
read_flow_constraints
set_estimates

# Time on the finished layout's own extraction at each corner
read_spef -corner slow $out/6_final.SS.spef
read_spef -corner fast $out/6_final.FF.spef

set block [ord::get_db_block]
report_stage 7_1_eco_start

# Note every net, and every cell's master, place and pin nets, before any repair.
# The repairs strip the wires of the nets that they touch, so this session only finds the changes,
# and their replay on a fresh load keeps every other wire.
remove_fillers
set masters {}
set places {}
set pin_nets {}
set old_nets {}
foreach net [$block getNets] {
    dict set old_nets [$net getName] 1
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set masters $name [[$inst getMaster] getName]
    dict set places $name [list {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        dict set pin_nets $name/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
}
puts "eco_plan: [dict size $masters] cells noted"

# Start the router's change tracking, without which a swap on the routed database crashes in the router's callback
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Repair slew and capacitance on the extracted parasitics.
# In r12 the routed wires into the staging bank registers gave 416 pins over the 320 ps slew limit at SS (570 ps at most), which the global-route estimate had not shown.
repair_design

# Speed up the hold cells on paths that miss setup, as far as hold at the fast corner allows.
# In r12 global-route hold repair put HB4xp67 cells of up to 241 ps on the long branch of three endpoints that also had short paths, leaving setup -136 ps.
# Each cell takes the fastest hold cell that improves setup TNS and keeps fast-corner hold at 5 ps or at its old figure if that was lower.
set hold_variants {}
foreach size {1 2 3 4} {
    foreach flavour {SL L R} {
        if {"HB${size}xp67_ASAP7_75t_$flavour" in $hold_cells} {
            lappend hold_variants HB${size}xp67_ASAP7_75t_$flavour
        }
    }
}
set relieved 0
if {$::env(SETUP_REPAIR) ne "skip"} {
    lassign [group_slack clk_core fast min] hold_floor
    set hold_floor [expr {min(5.0, $hold_floor)}]

    # Collect the cells first, because a path found before a swap is not valid after it
    set names {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
        foreach pin [[$path_end path] pins] {
            set cell [[$pin instance] liberty_cell]
            if {$cell ne "NULL" && [get_name $cell] in $hold_variants} {
                lappend names [get_full_name [$pin instance]]
            }
        }
    }
    foreach name [lsort -unique $names] {
        set inst [sta::find_instance $name]
        set original [get_name [$inst liberty_cell]]
        lassign [group_slack clk_core slow max] worst_before total_before
        set kept $original
        foreach variant $hold_variants {
            if {$variant eq $original} break
            replace_cell $inst $variant
            lassign [group_slack clk_core fast min] hold_after
            lassign [group_slack clk_core slow max] worst_after total_after
            if {$hold_after >= $hold_floor && $total_after > $total_before} {
                set kept $variant
                break
            }
        }
        replace_cell $inst $kept
        if {$kept ne $original} {
            puts "eco_plan: $name from $original to $kept"
            incr relieved
        }
    }
}
puts "eco_plan: $relieved hold cells made faster on paths that miss setup"

# Repair the rest of setup by Vt swaps alone, which keep every footprint and pin
if {$::env(SETUP_REPAIR) eq "skip"} {
    puts "WARNING: setup repair skipped, as SETUP_REPAIR asks"
} else {
    repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}

# Repair hold with delay cells, and let only new and resized cells move into the row gaps.
# Note that the repair's own summary counts far fewer delay cells than it inserts, so count them in the change list.
if {[info exists ::env(HOLD_REPAIR)] && $::env(HOLD_REPAIR) eq "skip"} {
    puts "WARNING: hold repair skipped, as HOLD_REPAIR asks"
} else {
    repair_hold 5
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
report_stage 7_1_eco_plan

# Return the pin boxes of a master, to tell a swap that keeps every pin
proc pin_boxes {master} {
    set boxes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $boxes]
}

# Write the kept changes as commands for the replay
set changes [open $out/7_1_eco.changes w]
puts $changes "# ECO changes on 6_final.odb, written by flow/eco_plan.tcl"
set counts [dict create swaps 0 repins 0 moves 0 adds 0 nets 0 connects 0]
set db [ord::get_db]
foreach net [$block getNets] {
    if {![dict exists $old_nets [$net getName]]} {
        puts $changes [list eco_net [$net getName]]
        dict incr counts nets
    }
}
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    dict set present $name 1
    set place [list {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $masters $name]} {
        puts $changes [list eco_add $name [$master getName] {*}$place]
        dict incr counts adds
    } else {
        set old_master [dict get $masters $name]
        if {$old_master ne [$master getName]} {
            set same_pins [expr {[pin_boxes [$db findMaster $old_master]] eq [pin_boxes $master]}]
            puts $changes [list eco_swap $name [$master getName] $same_pins]
            dict incr counts [expr {$same_pins ? "swaps" : "repins"}]
        }
        if {[dict get $places $name] ne $place} {
            puts $changes [list eco_move $name {*}$place]
            dict incr counts moves
        }
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set key $name/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {![dict exists $pin_nets $key] || [dict get $pin_nets $key] ne $net_name} {
            puts $changes [list eco_connect $name [[$iterm getMTerm] getName] $net_name]
            dict incr counts connects
        }
    }
}

# Stop on a removed cell, which the replay does not carry
set removed 0
dict for {name master} $masters {
    if {![dict exists $present $name]} {
        puts "eco_plan: $name ($master) was removed"
        incr removed
    }
}
close $changes
dict for {kind count} $counts {
    puts "eco_plan: $count $kind"
}
if {$removed > 0} {
    error "eco_plan: $removed cells removed, which the replay cannot carry"
}
puts "eco_plan: wrote $out/7_1_eco.changes"
