# Timing ECO plan

source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
read_db $out/$eco_base.odb
set ::clock_tree_built 1
read_timing_views

# Time on the finished layout's own extraction, with hold from the scan inputs timed
read_eco_timing

set block [ord::get_db_block]
report_stage ${eco_stem}_start

# Note every net, and every cell's master, place and pin nets, before any repair.
# The repairs strip the wires of the nets that they touch, so this session only finds the changes,
# and their replay on a fresh load keeps every other wire.
remove_fillers
eco_snapshot base

# Start the router's change tracking, without which a swap on the routed database crashes in the router's callback
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# From here on, a net that a change touches gets the placement estimate again, while every other net keeps its extraction.
# Without this, a new net had no wire at all in this session.
est::set_parasitics_src placement

# Move every pin of a net onto a new net, and delete the old one, so that the net is estimated again.
# A net keeps its extracted parasitics through a move of its driver, and taking a pin off and back does not drop them,
# so a moved buffer would still be timed with its old wire (in r12, 123 ps at the sinks of a leaf whose buffer had moved 31.5 um to them).
set renewed 0
proc renew_net {net} {
    global block renewed eco_name
    if {[string match *_${eco_name}_* [$net getName]]} {
        return $net
    }
    if {[llength [$net getBTerms]] > 0} {
        return $net
    }
    set name net_${eco_name}_renew_$renewed
    incr renewed
    set new_net [odb::dbNet_create $block $name]
    $new_net setSigType [$net getSigType]
    if {[$net getNonDefaultRule] ne "NULL"} {
        $new_net setNonDefaultRule [$net getNonDefaultRule]
    }
    set old_name [$net getName]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        disconnect_pin [get_nets $old_name] $pin
        connect_pin [get_nets $name] $pin
    }
    sta::delete_net [get_nets $old_name]
    return $new_net
}

# Group sinks into count groups by k-means, seeded by the farthest sinks
proc group_sinks {sinks count} {
    set centres [list [lrange [lindex $sinks 0] 1 2]]
    while {[llength $centres] < $count} {
        set far -1
        foreach sink $sinks {
            set near ""
            foreach centre $centres {
                set d [expr {abs([lindex $sink 1] - [lindex $centre 0]) + abs([lindex $sink 2] - [lindex $centre 1])}]
                if {$near eq "" || $d < $near} {
                    set near $d
                }
            }
            if {$near > $far} {
                set far $near
                set next [lrange $sink 1 2]
            }
        }
        lappend centres $next
    }
    for {set round 0} {$round < 10} {incr round} {
        set groups [lrepeat [llength $centres] {}]
        foreach sink $sinks {
            set best ""
            set index 0
            foreach centre $centres {
                set d [expr {abs([lindex $sink 1] - [lindex $centre 0]) + abs([lindex $sink 2] - [lindex $centre 1])}]
                if {$best eq "" || $d < $best} {
                    set best $d
                    set chosen $index
                }
                incr index
            }
            lset groups $chosen [concat [lindex $groups $chosen] [list $sink]]
        }
        set groups [lsearch -all -inline -not -exact $groups {}]
        set centres [lmap group $groups {centre $group}]
    }
    return $groups
}

proc centre {sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    return [list [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]]
}

proc span_um {sinks} {
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
}

# Sinks of a clock net with their place and slew, and the net's driver
proc clock_net_pins {net} {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        lappend sinks [list $iterm {*}[pin_xy $iterm] $slew]
    }
    return [list $driver $sinks]
}

proc worst_sink_slew {net} {
    lassign [clock_net_pins $net] driver sinks
    set worst 0.0
    foreach sink $sinks {
        set worst [expr {max($worst, [lindex $sink 3])}]
    }
    return $worst
}

# Repair clock pin slew at its cause in the tree.
# The specification allows 60 ps at TT, which its SS ratio of 1.15 makes 69 ps; the target keeps 55 ps at SS, because a routed net comes out slower than its estimate.
# In r12, 105 register clock pins were over 60 ps at TT (155 ps at most). The tree stage had left buffers 20 to 40 um from their sinks, across a staging SRAM
# or swapped with the buffer of a neighbouring leaf, some nets spread over groups on either side of an SRAM, and single-drive clock gates drove their first buffer 23 um away.
# A leaf's sinks fall into groups of about 40 um (half-perimeter) and at least 4 sinks. The group nearest the leaf buffer stays on it if its centre is within 15 um;
# every other group gets a buffer of the leaf's cell at its centre, driven by the leaf. The leaf buffer and its input net stay as routed.
# A clock gate takes the smallest larger gate of its threshold voltage that brings its sinks under the target.
set clock_target 55.0
set clock_limit_slow 69.0
set group_span 40.0
set group_least 4
set near_reach 15.0

# Sinks of one leaf in groups of at most group_span um, each of at least group_least sinks where there is more than one group
proc leaf_groups {sinks} {
    global group_span group_least
    set count [expr {min(4, max(1, int(ceil([span_um $sinks] / $group_span))))}]
    while {1} {
        set groups [group_sinks $sinks $count]
        set small 0
        foreach group $groups {
            if {[llength $group] < $group_least} {
                set small 1
            }
        }
        if {$count == 1 || !$small} {
            return $groups
        }
        incr count -1
    }
}
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [clock_net_pins $net] driver sinks
    if {$driver eq "" || [llength $sinks] == 0} continue
    set worst 0.0
    foreach sink $sinks {
        set worst [expr {max($worst, [lindex $sink 3])}]
    }
    if {$worst <= $clock_target} continue
    # Buffers are handled on leaves only, whose sinks are registers, clock gates and SRAMs
    if {[[[$driver getInst] getMaster] getName] in $clock_buffers} {
        set leaf 1
        foreach sink $sinks {
            set master [[[lindex $sink 0] getInst] getMaster]
            if {![$master isSequential] && [$master getType] ne "BLOCK"} {
                set leaf 0
            }
        }
        if {!$leaf} continue
    }
    lappend candidates [list $net $driver $sinks $worst]
}
set clock_leaves 0
set clock_splits 0
set clock_gates 0
set clock_nets {}
foreach candidate $candidates {
    lassign $candidate net driver sinks worst
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICGx[0-9]+_ASAP7_75t_(\w+)$} $master -> vt]} {
        set sta_inst [sta::find_instance [$inst getName]]
        set kept $master
        set best $worst
        foreach size {2 3 4 5} {
            set variant ICGx${size}_ASAP7_75t_$vt
            if {$variant in $dont_use || [get_lib_cells -quiet */$variant] eq ""} continue
            if {[string compare -length 6 $variant $master] == 0 && $variant eq $master} continue
            replace_cell $sta_inst $variant
            set after [worst_sink_slew $net]
            if {$after < $best} {
                set kept $variant
                set best $after
            }
            if {$after <= $clock_target} break
        }
        replace_cell $sta_inst $kept
        if {$kept ne $master} {
            incr clock_gates
        }
        lappend clock_nets [$net getName]
        puts [format "eco_plan: clock net %s at %.1f ps, gate %s from %s to %s, %.1f ps" [$net getName] $worst [$inst getName] $master $kept $best]
        continue
    }
    if {$master ni $clock_buffers} {
        puts [format "eco_plan: clock net %s at %.1f ps, driven by %s, left as it is" [$net getName] $worst $master]
        continue
    }
    # The buffer stays where it is, so that its input net, a branch of the tree on the clock trunk rule, keeps its routed wire.
    # In the second ECO of r12, moving leaf buffers to their sinks and hanging split buffers on their input nets lengthened those routed nets
    # (clknet_6_37 from 179 to 299 um), which put up to 113 ps more latency on the leaves at the fast corner and 430 ps of slew at their inputs;
    # the placement estimate of the same nets read 113 ps less than their extraction, so the plan could not have seen it.
    # Each group of sinks far from the buffer gets a buffer of its own at its centre, driven from the leaf's own net:
    # one buffer delay more for that group, in place of the long wire that it had.
    set groups [leaf_groups $sinks]
    lassign [pin_xy $driver] driver_x driver_y

    # Split off the outlying sinks of a one-group leaf over the limit, in groups of any size.
    # In r14, clknet_1_0__leaf_u_desc_cache.g_zone[131].u_zone_gate.gated_clk read 94.4 ps at SS with 10 sinks in one group beside its buffer,
    # so it was only rerouted, and sign-off found up to 110.7 ps at TT on its sinks 27 and 30 um from the group's centre.
    if {[llength $groups] == 1 && $worst > $clock_limit_slow} {
        lassign [centre [lindex $groups 0]] centre_x centre_y
        set near {}
        set far {}
        foreach sink $sinks {
            set distance [expr {(abs([lindex $sink 1] - $centre_x) + abs([lindex $sink 2] - $centre_y)) / 1000.0}]
            if {$distance > $near_reach} {
                lappend far $sink
            } else {
                lappend near $sink
            }
        }
        if {[llength $far] > 0 && [llength $near] > 0} {
            set count [expr {min(4, max(1, int(ceil([span_um $far] / $group_span))))}]
            set groups [concat [list $near] [group_sinks $far $count]]
        }
    }
    set near_index -1
    set near_distance ""
    set index 0
    foreach group $groups {
        lassign [centre $group] x y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
        if {$near_distance eq "" || $distance < $near_distance} {
            set near_distance $distance
            set near_index $index
        }
        incr index
    }
    set index 0
    set added 0
    foreach group $groups {
        lassign [centre $group] x y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
        if {$index == $near_index && $distance <= $near_reach} {
            incr index
            continue
        }
        incr index
        set name clkbuf_${eco_name}_$clock_splits
        set group_net clknet_${eco_name}_$clock_splits
        [odb::dbNet_create $block $group_net] setSigType CLOCK
        set new_inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $new_inst setLocation $x $y
        $new_inst setPlacementStatus PLACED
        foreach iterm [$new_inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [get_pins $name/[[$iterm getMTerm] getName]]
            if {[$iterm isInputSignal]} {
                connect_pin [get_nets [$net getName]] $pin
            } elseif {[$iterm isOutputSignal]} {
                connect_pin [get_nets $group_net] $pin
            }
        }
        foreach sink $group {
            set iterm [lindex $sink 0]
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            disconnect_pin [get_nets [$net getName]] $pin
            connect_pin [get_nets $group_net] $pin
        }
        incr clock_splits
        incr added
        lappend clock_nets $group_net
        puts [format "eco_plan: clock net %s: %d sinks over %.1f um, %.1f um from its buffer, to %s" [$net getName] [llength $group] [span_um $group] $distance $name]
    }
    puts [format "eco_plan: clock net %s at %.1f ps, %d sinks in %d groups, %d buffers added" [$net getName] $worst [llength $sinks] [llength $groups] $added]
    incr clock_leaves
    # Route the leaf's own net again in either case, since its routed wire is what failed
    lappend clock_nets [[renew_net $net] getName]
}
puts "eco_plan: [llength $candidates] clock nets over $clock_target ps: $clock_leaves leaves rerouted, $clock_splits buffers added under them, $clock_gates gates sized up"

# Bring the port registers that the tree clocks far from the mean arrival closer to it.
# Port budgets count from the mean clock arrival, and every register on a port path must stay within 5% of the period of it (58.8 ps on clk_core).
# In r17-signoff u_ingress.main_data[102] was clocked 62.9 ps ahead of the mean at SS, and u_core_west_reset_sync.sync[2] read 59.0 ps behind it here.
# A register ahead of the mean gets a clock buffer of its own. A register behind it moves to the nearby leaf whose registers are clocked nearest the mean,
# among the leaves under the same clock gate or port with the same polarity.
# ECO_PORT_REACH sets how far from the mean a register may stay; without it the step is left out, as in the first round, whose layout predates it.
set port_reach [expr {[info exists ::env(ECO_PORT_REACH)] ? $::env(ECO_PORT_REACH) : ""}]
set port_buffers 0
set port_moves 0
if {$port_reach ne ""} {
    set port_buffer BUFx4_ASAP7_75t_L
    set leaf_reach 40.0
    set core_ports [get_ports {cmd_* s_axis_* cpl_* m_axi_* prog_*}]
    set port_insts {}
    foreach sta_inst [concat [get_fanout -from [get_ports -filter "direction == input" $core_ports] -endpoints_only -only_cells] \
            [get_fanin -to [get_ports -filter "direction == output" $core_ports] -startpoints_only -only_cells]] {
        if {[catch {sta::sta_to_db_inst $sta_inst} inst] || $inst eq "NULL"} continue
        if {[[$inst getMaster] isSequential]} {
            dict set port_insts [$inst getName] $inst
        }
    }
    lassign [::clock_arrival::measure clk_core] unused arrivals means

    # Largest distance from the mean over the corners of a list of clock pins' arrivals, in ps, early positive
    proc mean_offset {pins} {
        upvar #0 arrivals arrivals means means
        set worst 0.0
        dict for {corner mean} $means {
            set total 0.0
            set count 0
            foreach pin $pins {
                if {![dict exists $arrivals $pin $corner]} continue
                set total [expr {$total + [dict get $arrivals $pin $corner]}]
                incr count
            }
            if {$count == 0} {
                return ""
            }
            set offset [sta::time_sta_ui [expr {$mean - $total / $count}]]
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
        }
        return $worst
    }

    # The clock gate or port at the root of a clock net, through buffers, and whether an odd number of inverters lies between
    proc clock_root {net} {
        set inverted 0
        while {1} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                return [list [$net getName] $inverted]
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match *INV* $master]} {
                set inverted [expr {!$inverted}]
            } elseif {![string match BUF* $master]} {
                return [list [$inst getName] $inverted]
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
    }

    # Leaves of the tree as they were routed: nets from a clock buffer to registers only
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [string match *_${eco_name}_* [$net getName]] || [$net getName] in $clock_nets} continue
        lassign [clock_net_pins $net] driver sinks
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} continue
        set pins {}
        foreach sink $sinks {
            set iterm [lindex $sink 0]
            if {![[[$iterm getInst] getMaster] isSequential]} {
                set pins {}
                break
            }
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        if {[llength $pins] > 0} {
            lappend leaves [list $net $driver [mean_offset $pins]]
        }
    }

    # Decide every register from the routed tree's timing, then change them
    set early {}
    set late {}
    dict for {name inst} $port_insts {
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set offset [mean_offset [list [get_pins $name/CLK]]]
        if {$offset eq "" || abs($offset) <= $port_reach} continue
        if {[[$iterm getNet] getName] in $clock_nets || [string match *_${eco_name}_* [[$iterm getNet] getName]]} {
            puts [format "eco_plan: port register %s %.1f ps from the mean, on %s, which this plan changed, left as it is" $name $offset [[$iterm getNet] getName]]
        } elseif {$offset > 0} {
            lappend early [list $name $iterm $offset]
        } else {
            lappend late [list $name $iterm $offset]
        }
    }
    set renewed_nets {}
    foreach register $early {
        lassign $register name iterm offset
        set net [$iterm getNet]
        set buffer_name clkbuf_${eco_name}_port_$port_buffers
        set buffer_net clknet_${eco_name}_port_$port_buffers
        [odb::dbNet_create $block $buffer_net] setSigType CLOCK
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $buffer_name]
        $buffer setLocation {*}[pin_xy $iterm]
        $buffer setPlacementStatus PLACED
        connect_pin [get_nets [$net getName]] [get_pins $buffer_name/A]
        connect_pin [get_nets $buffer_net] [get_pins $buffer_name/Y]
        disconnect_pin [get_nets [$net getName]] [get_pins $name/CLK]
        connect_pin [get_nets $buffer_net] [get_pins $name/CLK]
        lappend clock_nets $buffer_net
        lappend renewed_nets $net
        incr port_buffers
        puts [format "eco_plan: port register %s %.1f ps ahead of the mean, clocked through %s" $name $offset $buffer_name]
    }
    foreach register $late {
        lassign $register name iterm offset
        set net [$iterm getNet]
        lassign [pin_xy $iterm] x y
        set root [clock_root $net]
        set best ""
        foreach leaf $leaves {
            lassign $leaf leaf_net driver leaf_offset
            if {$leaf_net eq $net || $leaf_offset eq ""} continue
            lassign [pin_xy $driver] driver_x driver_y
            if {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0 > $leaf_reach} continue
            if {[clock_root $leaf_net] ne $root} continue
            if {$best eq "" || abs($leaf_offset) < abs([lindex $best 1])} {
                set best [list $leaf_net $leaf_offset]
            }
        }
        if {$best eq "" || abs([lindex $best 1]) >= abs($offset) - 10.0} {
            puts [format "eco_plan: port register %s %.1f ps behind the mean, no leaf within %.0f um clocked nearer the mean" $name [expr {-$offset}] $leaf_reach]
            continue
        }
        lassign $best leaf_net leaf_offset
        disconnect_pin [get_nets [$net getName]] [get_pins $name/CLK]
        connect_pin [get_nets [$leaf_net getName]] [get_pins $name/CLK]
        lappend renewed_nets $net $leaf_net
        incr port_moves
        puts [format "eco_plan: port register %s %.1f ps behind the mean, moved from %s to %s, whose registers are %.1f ps from it" \
            $name [expr {-$offset}] [$net getName] [$leaf_net getName] $leaf_offset]
    }
    foreach net [lsort -unique $renewed_nets] {
        lappend clock_nets [[renew_net $net] getName]
    }
    puts "eco_plan: [dict size $port_insts] port registers on clk_core, $port_buffers clocked through a buffer of their own, $port_moves moved to another leaf"
}

# Split the data nets whose routed wire takes their far loads over the slew limit, with a buffer halfway to those loads.
# In r12, 416 pins were over 320 ps at SS in sign-off (570 ps at most), nearly all of them registers of staging banks 2 and 3 whose data nets start at a buffer beside bank 1
# and reach them around the staging SRAMs (187 ps of wire delay on one). repair_design cannot see that detour, because it judges a net by its own estimate;
# in the first ECO of r12 it reported these nets repaired, and sign-off found 213 pins still over, the worst at the same register.
# Loads within 40 ps of the limit fall into groups of about 40 um, and each group moves to a new buffer placed halfway between the driver and its centre, which halves the wire on either side.
# In the second ECO of r12 one buffer served the far loads of three staging banks, and 27 pins stayed over the limit, the worst (524 ps at TT) on such a net.
# The step takes every net with a pin over the slew repair's target, 10% under the limit: in r12-eco4 it took nets from the limit up,
# and u_staging.g_bank[3].write_data[120]/D, at 317.8 ps on 6_final on a net of this kind, was left by repair_design and was over the limit in sign-off (321.1 ps);
# on a fresh load with e4's list applied, 28 pins stayed between 304 and 320 ps and 357 over 288 ps, so repair_design does not bring them to its target.
set slew_limit 320.0
set data_threshold [expr {$slew_limit * (1.0 - $eco_slew_margin / 100.0)}]
set data_buffer BUFx4f_ASAP7_75t_L
if {$data_buffer in $dont_use} {
    error "eco_plan: $data_buffer is not allowed"
}
# The limit comes from the cell libraries; a design limit at the threshold lists the pins over it, and one at the limit restores the check,
# since the tighter of the library and design limits applies
set_max_transition $data_threshold [current_design]
with_output_to_variable text {report_check_types -max_slew -violators}
set_max_transition $slew_limit [current_design]
set data_nets {}
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
        dict set data_nets [$net getName] $net
    }
}
set data_splits 0
set data_buffers 0
# A net under the limit whose driver has less than 50 ps of setup slack at SS is not split, and is left to repair_design:
# in r12-eco5 a split net on the path from u_spill.slot_has_group[103] to u_desc_cache.candidates_held[243] put its new buffer
# (databuf_eco_419, 74 ps) on a path that the repair stage read at more than 10 ps on the placement estimate of the split nets
# and sign-off at -0.88 ps, the one miss of that run.
set setup_guard 50.0
set data_kept 0
dict for {net_name net} $data_nets {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set far {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $data_threshold - 40.0} {
            lappend far [list $iterm {*}[pin_xy $iterm] $slew]
        }
    }
    if {$driver eq "" || [llength $far] == 0} continue
    set driver_slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
    if {$worst <= $slew_limit && $driver_slack ne "" && $driver_slack < $setup_guard} {
        puts [format "eco_plan: data net %s at %.1f ps kept whole, its driver at %.1f ps of setup slack" $net_name $worst $driver_slack]
        incr data_kept
        continue
    }
    lassign [pin_xy $driver] driver_x driver_y
    set old_name [$net getName]
    set count [expr {min(4, max(1, int(ceil([span_um $far] / $group_span))))}]
    foreach group [group_sinks $far $count] {
        lassign [centre $group] far_x far_y
        set name databuf_${eco_name}_$data_buffers
        set far_net net_${eco_name}_data_$data_buffers
        [odb::dbNet_create $block $far_net] setSigType SIGNAL
        set new_inst [odb::dbInst_create $block [[ord::get_db] findMaster $data_buffer] $name]
        $new_inst setLocation [expr {($driver_x + $far_x) / 2}] [expr {($driver_y + $far_y) / 2}]
        $new_inst setPlacementStatus PLACED
        connect_pin [get_nets $old_name] [get_pins $name/A]
        connect_pin [get_nets $far_net] [get_pins $name/Y]
        foreach sink $group {
            set iterm [lindex $sink 0]
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            disconnect_pin [get_nets $old_name] $pin
            connect_pin [get_nets $far_net] $pin
        }
        incr data_buffers
    }
    renew_net $net
    incr data_splits
}
puts "eco_plan: [dict size $data_nets] data nets over $data_threshold ps on the extraction, $data_splits split with $data_buffers buffers halfway to their far loads, $data_kept kept whole for setup"

# Repair slew and capacitance on the extracted parasitics, under the limit by the margin of flow/eco_lib.tcl.
# In r12 the routed wires into the staging bank registers gave 416 pins over the 320 ps slew limit at SS (570 ps at most), which the global-route estimate had not shown.
# In r12-eco3 sign-off found 6 pins up to 330.4 ps at SS, 3.3% over the limit, on nets that this repair had passed at the limit.
repair_design -slew_margin $eco_slew_margin
set over 0
set worst 0.0
foreach name [lsort -unique $clock_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $clock_target} {
            incr over
            puts [format "eco_plan: clock pin %s/%s at %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
        }
    }
}
puts [format "eco_plan: on the repaired clock nets, worst pin slew %.1f ps, %d pins over %.0f ps" $worst $over $clock_target]

report_check_types -max_slew -max_capacitance -violators

# Speed up the hold cells on paths that miss setup, as far as hold at the fast corner allows.
# In r12 global-route hold repair put HB4xp67 cells of up to 241 ps on the long branch of three endpoints that also had short paths, leaving setup -136 ps.
# Each cell takes the fastest hold cell that improves setup TNS and keeps fast-corner hold at 5 ps or at its old figure if that was lower.
# Worst core-clock hold slack at the fast corner on paths that do not start at a scan input, which hold repair serves below
proc register_hold {} {
    foreach path_end [find_timing_paths -path_group clk_core -path_delay min -scenes fast -group_path_count 50 -endpoint_path_count 1] {
        if {![string match scan_in* [get_full_name [lindex [[$path_end path] pins] 0]]]} {
            return [sta::time_sta_ui [$path_end slack]]
        }
    }
    error "eco_plan: no core-clock hold path outside the scan inputs among the worst 50"
}
set relieved 0
if {$::env(SETUP_REPAIR) ne "skip"} {
    set hold_floor [expr {min(5.0, [register_hold])}]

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
            set hold_after [register_hold]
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
    # New and renewed clock nets have no wire on the session's estimate; see hold_allowance in flow/eco_lib.tcl
    hold_allowance

    # Repair to 10 ps. In r12-eco3 two scan paths into u_rrb_pipe.first_data under the unchanged leaf clkbuf_leaf_11, whose nets the plan
    # did not touch, came out of the replay at -1.2 and -0.2 ps at FF in sign-off, where the plan had them at +5.2 ps or more.
    # In r12-eco4 one of them read +12.5 ps here and -0.1 ps in sign-off; flow/eco_fix.tcl repairs hold again on a fresh load.
    repair_hold 10
}
place_changed base
foreach corner {slow fast} {
    set paths [find_timing_paths -from [get_ports scan_in*] -path_delay min -scenes $corner -group_path_count 1]
    puts [format "eco_plan: hold from the scan inputs %.1f ps at the %s corner" [sta::time_sta_ui [[lindex $paths 0] slack]] $corner]
}
report_stage ${eco_stem}_plan

# Write the kept changes for the repair on a fresh load (flow/eco_fix.tcl), which adds its own and writes the list that the replay reads
write_changes base $out/${eco_stem}_plan.changes flow/eco_plan.tcl
