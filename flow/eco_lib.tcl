# Procedures shared by the ECO stages: the plan (flow/eco_plan.tcl), its hold and slew repair on a fresh load (flow/eco_fix.tcl),
# the shift-mode hold repair (flow/eco_shift.tcl), the check of the change list (scripts/eco_check.tcl) and the replay (flow/eco.tcl)

# Slew is repaired to 15% under the 320 ps limit. In r12-eco4 _114081_/B read 301.4 ps at SS on 6_final, under the 304 ps that a 5% margin repairs to,
# and 323.2 ps in sign-off: the replay's routing around new cells put 19.8 fF of wire on its net against 18.4 fF, and its driver's slew rose 7%.
# In r14 the replay rerouted two nets that the list left alone, 60 um from their AO21x1 drivers to _114127_/B and _114060_/B, with 20% more wire,
# and their slew rose from 279.7 and 274.6 ps, under the 288 ps of a 10% margin, to 334.5 and 328.0 ps. No other such pin rose more than 7.2%.
# A later round that routes only the nets it changes keeps every other wire, and may set a smaller margin by ECO_SLEW_MARGIN.
set eco_slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 15}]

# Layout of this round, stem of its stages and tag of its new cells and nets.
# A later round works on the finished layout of the round before, so its names must differ from that round's.
set eco_base [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "6_final"}]
set eco_stem [expr {[info exists ::env(ECO_STEM)] ? $::env(ECO_STEM) : "7_1_eco"}]
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in $::eco_base.odb"
    }
    return $inst
}

# Return the location of a pin, in DBU
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

# Read the finished layout's extraction at each corner, then the func constraints with hold from the scan inputs timed.
# Shift launches the chains from the core clock's tester edge and captures them in phase, also in the through-bus clock,
# and a hold check between two clocks is at its tightest where their edges coincide, which is the shift relation.
# In r12 sign-off found shift hold -48.3 ps at SS from scan_in[0] and -17.0 ps at FF from scan_in[12] to a through-bus register, which no stage had timed.
# The extraction goes first: the port delays refer to the register nearest the mean clock arrival, which the constraints pick
# from the timing that is loaded when they are read, as sign-off does after its extraction. Read before any parasitics,
# the plan took u_rrb_pipe.first_data[0] at 265.9 ps at FF for the through-bus inputs, where sign-off took rrb_out_data[484]
# at 255.3 ps, so the plan timed their hold 10.6 ps better than sign-off (r12-eco3).
proc read_eco_timing {} {
    global out eco_base
    set handle [open $::env(SDC_FUNC)]
    set func_sdc [read $handle]
    close $handle
    set waiver {set_false_path -hold -from [get_ports scan_in*]}
    if {[string first $waiver $func_sdc] < 0} {
        error "eco: $::env(SDC_FUNC) no longer holds the line '$waiver'"
    }
    file mkdir $::env(SCRATCH_DIR)
    set eco_sdc $::env(SCRATCH_DIR)/eco.func.sdc
    set handle [open $eco_sdc w]
    puts $handle "# Written by flow/eco_lib.tcl from $::env(SDC_FUNC), with hold from the scan inputs timed"
    puts -nonewline $handle [string map [list $waiver "# $waiver"] $func_sdc]
    close $handle

    set_estimates
    read_spef -corner slow $out/$eco_base.SS.spef
    read_spef -corner fast $out/$eco_base.FF.spef
    read_constraints $eco_sdc
    check_constrained
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_in*] -to [get_clocks clk_rrb]
}

# Read the finished layout's extraction at each corner, then the shift constraints, in the same order as read_eco_timing.
# The func constraints leave the paths between the core and register clocks to a bound without hold, while shift times them;
# on r14's 6_final, shift hold was -7.4 ps at SS at reg_rdata[9], which no ECO stage timed and sign-off found at -4.5 ps after the replay.
proc read_eco_shift_timing {} {
    global out eco_base
    set_estimates
    read_spef -corner slow $out/$eco_base.SS.spef
    read_spef -corner fast $out/$eco_base.FF.spef
    read_constraints $::env(SDC_SHIFT)
    set_propagated_clock [all_clocks]
}

# Note every net, and every cell's master, place and pin nets, in the global dicts named by prefix
proc eco_snapshot {prefix} {
    upvar #0 ${prefix}_masters masters ${prefix}_places places ${prefix}_pin_nets pin_nets ${prefix}_nets nets
    set masters {}
    set places {}
    set pin_nets {}
    set nets {}
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        dict set nets [$net getName] 1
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
    puts "eco: [dict size $masters] cells noted"
}

# The session's net-by-net estimate gives a new or renewed clock net no wire at all: in r12-eco3 it timed clknet_eco_21 with 0 fF of wire,
# where extraction found about 10.5 fF, and so its registers 12.4 ps early at FF. Over the 449 register clock pins behind the new and renewed
# clock nets of r12-eco3, it timed them 1.4 to 26.1 ps early at FF (7.1 ps on average), and sign-off found hold -8.2 ps at FF at
# u_rrb_pipe.first_data[171] behind clknet_eco_21. A placement estimate of every net does give them their wire (11.3 fF on that net),
# but a first plan of r12-eco4 that estimated every net and then read the extraction again gave every hold figure of e3's plan,
# so the second read dropped the estimate. Time hold at those pins with 26 ps more uncertainty than the clock's 8 ps instead.
# The allowance is on the capturing pin only: a path launched from such a register is timed with its launch early, which is pessimistic.
proc hold_allowance {} {
    set pins 0
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[$net getSigType] ne "CLOCK" || !([string match clknet_${::eco_name}_* $name] || [string match net_${::eco_name}_renew_* $name])} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
            set_clock_uncertainty -hold 34 [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            incr pins
        }
    }
    puts "eco: $pins register clock pins behind new and renewed clock nets timed for hold with 34 ps of uncertainty"
    return $pins
}

# Legalize the new and changed cells into the row gaps, with every cell that the snapshot prefix holds unchanged locked in place
proc place_changed {prefix} {
    upvar #0 ${prefix}_masters masters ${prefix}_places places
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [dict get $places $name] eq [list {*}[$inst getLocation] [$inst getOrient]]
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
}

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

# Write the changes against the snapshot prefix of the round's layout as commands for the replay
proc write_changes {prefix file writer} {
    upvar #0 ${prefix}_masters masters ${prefix}_places places ${prefix}_pin_nets pin_nets ${prefix}_nets old_nets
    set block [ord::get_db_block]
    set changes [open $file w]
    puts $changes "# ECO changes on $::eco_base.odb, written by $writer"
    set counts [dict create swaps 0 repins 0 moves 0 adds 0 nets 0 connects 0 deleted_nets 0]
    set db [ord::get_db]
    foreach net [$block getNets] {
        if {![dict exists $old_nets [$net getName]]} {
            set rule [$net getNonDefaultRule]
            puts $changes [list eco_net [$net getName] [$net getSigType] [expr {$rule eq "NULL" ? "" : [$rule getName]}]]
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

    # Delete the nets that were emptied, after every connection has moved
    set present_nets {}
    foreach net [$block getNets] {
        dict set present_nets [$net getName] 1
    }
    dict for {name unused} $old_nets {
        if {![dict exists $present_nets $name]} {
            puts $changes [list eco_net_delete $name]
            dict incr counts deleted_nets
        }
    }

    # Stop on a removed cell, which the replay does not carry
    set removed 0
    dict for {name master} $masters {
        if {![dict exists $present $name]} {
            puts "eco: $name ($master) was removed"
            incr removed
        }
    }
    close $changes
    dict for {kind count} $counts {
        puts "eco: $count $kind"
    }
    if {$removed > 0} {
        error "eco: $removed cells removed, which the replay cannot carry"
    }
    puts "eco: wrote $file"
}

# Delay cells for hold repair, from the fastest
set hold_variants {}
foreach size {1 2 3 4} {
    foreach flavour {SL L R} {
        if {"HB${size}xp67_ASAP7_75t_$flavour" in $hold_cells} {
            lappend hold_variants HB${size}xp67_ASAP7_75t_$flavour
        }
    }
}
proc pin_slack {pin side {scenes ""}} {
    if {$scenes eq ""} {
        set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $pin -path_delay $side -scenes $scenes -group_path_count 1]
    }
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Put a delay cell in front of a register or SRAM input pin, and estimate the two nets that it changes
# A stage names its cells and nets with its own prefix (hold_prefix), so that the stages' additions never share a name.
set hold_added 0
set hold_prefix hold
proc insert_hold_cell {pin master} {
    global hold_added hold_prefix eco_name
    set block [ord::get_db_block]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set name ${hold_prefix}buf_${eco_name}_$hold_added
    set new_net net_${eco_name}_${hold_prefix}_$hold_added
    incr hold_added
    [odb::dbNet_create $block $new_net] setSigType SIGNAL
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [pin_xy $iterm] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    connect_pin [get_nets [$net getName]] [get_pins $name/A]
    connect_pin [get_nets $new_net] [get_pins $name/Y]
    disconnect_pin [get_nets [$net getName]] $pin
    connect_pin [get_nets $new_net] $pin
    est::estimate_parasitic_net [get_nets [$net getName]]
    est::estimate_parasitic_net [get_nets $new_net]
    touch_net [$net getName]
    touch_net $new_net
    return $name
}

# Each endpoint under the target at either corner takes the first delay cell, from the fastest, that brings it to the target
# while its setup slack stays at 0 ps or more; where none does, the slowest that keeps setup, and a later pass adds another.
set hold_cells_added {}
proc fix_hold {target} {
    global hold_variants hold_cells_added
    for {set pass 1} {$pass <= 3} {incr pass} {
        set endpoints {}
        foreach path_end [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
            set pin [$path_end pin]
            if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
                puts [format "eco: hold %.2f ps at port %s, left" [sta::time_sta_ui [$path_end slack]] [get_full_name $pin]]
                continue
            }
            lappend endpoints [list $pin [sta::time_sta_ui [$path_end slack]]]
        }
        puts "eco: pass $pass, [llength $endpoints] endpoints under $target ps of hold slack"
        if {[llength $endpoints] == 0} break
        foreach endpoint $endpoints {
            lassign $endpoint pin before
            set setup_before [pin_slack $pin max]
            set name [insert_hold_cell $pin [lindex $hold_variants 0]]
            set sta_inst [sta::find_instance $name]
            set kept ""
            foreach variant $hold_variants {
                replace_cell $sta_inst $variant
                set hold [pin_slack $pin min]
                set setup [pin_slack $pin max]
                if {$setup < 0.0} break
                set kept $variant
                if {$hold >= $target} break
            }
            if {$kept eq ""} {
                error "eco: a delay cell in front of [get_full_name $pin] breaks its setup ($setup_before ps before)"
            }
            replace_cell $sta_inst $kept
            lappend hold_cells_added $name
            puts [format "eco: %s in front of %s, hold %.2f to %.2f ps, setup %.2f to %.2f ps" $kept [get_full_name $pin] \
                $before [pin_slack $pin min] $setup_before [pin_slack $pin max]]
        }
    }
}
