# Swap round

source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
read_db $out/$eco_base.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set part [expr {[info exists ::env(ECO_SWAP_PART)] ? $::env(ECO_SWAP_PART) : "data"}]
if {$part ni {clock data replay}} {
    error "eco_swap: ECO_SWAP_PART is $part, not clock, data or replay"
}

# Replay the list on the finished layout and keep every wire.
# A swap that keeps the footprint and every pin needs no routing; any other change needs the router and belongs in a routed round.
if {$part eq "replay"} {
    set swaps 0
    proc eco_swap {name master_name same_pins} {
        if {!$same_pins} {
            error "eco_swap: $name to $master_name changes its pins"
        }
        if {![[find_inst $name] swapMaster [[ord::get_db] findMaster $master_name]]} {
            error "eco_swap: $name cannot take $master_name"
        }
        incr ::swaps
    }
    foreach command {eco_net eco_net_delete eco_add eco_move eco_connect} {
        proc $command {args} "error \"eco_swap: $command in a list of swaps\""
    }
    source $out/$eco_stem.changes
    puts "eco_swap: $swaps swaps replayed from $out/$eco_stem.changes"
    write_db $out/$eco_stem.odb
    exit
}

source [file join [file dirname [info script]] eco_apply.tcl]
eco_snapshot base

# Faster flavours of a master with the same footprint and pins, in the order tried
proc faster_flavours {master} {
    global dont_use
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> cell flavour]} {
        return {}
    }
    set order {R L SL}
    set result {}
    foreach faster [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
        set candidate [[ord::get_db] findMaster ${cell}_ASAP7_75t_$faster]
        if {$candidate eq "NULL" || [$candidate getName] in $dont_use} continue
        if {[$candidate getWidth] != [$master getWidth] || [pin_boxes $candidate] ne [pin_boxes $master]} continue
        lappend result $candidate
    }
    return $result
}

# Swap a cell to faster flavours until the miss that the command returns is gone, and keep the flavour with the least miss
proc swap_until {inst measure} {
    set original [$inst getMaster]
    set best $original
    set best_miss [{*}$measure]
    foreach master [faster_flavours $original] {
        if {$best_miss <= 0.0} break
        $inst swapMaster $master
        set miss [{*}$measure]
        if {$miss < $best_miss - 0.1} {
            set best $master
            set best_miss $miss
        }
    }
    if {[$inst getMaster] ne $best} {
        $inst swapMaster $best
    }
    if {$best ne $original} {
        puts [format "eco_swap: %s from %s to %s, %.2f ps left" [$inst getName] [$original getName] [$best getName] [expr {max($best_miss, 0.0)}]]
    }
    return $best_miss
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Worst slew over a net's input pins, less the target
proc load_slew_miss {net target} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    return [expr {$worst - $target}]
}

# Clock pin slew is judged at the typical corner, in a session of that corner alone
if {$part eq "clock"} {
    define_corners typical
    foreach lib [concat $libs_TT $macro_libs] {
        read_liberty $lib
    }
    read_spef $out/$eco_base.TT.spef
    read_constraints $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    set clock_limit 60.0
    set clock_target [expr {$clock_limit * (1.0 - $eco_slew_margin / 100.0)}]

    # Find the clock nets over the target
    set over {}
    set worst 0.0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set miss [load_slew_miss $net $clock_target]
        set worst [expr {max($worst, $miss + $clock_target)}]
        if {$miss > 0.0} {
            lappend over $net
            puts [format "eco_swap: clock net %s at %.1f ps" [$net getName] [expr {$miss + $clock_target}]]
        }
    }
    puts [format "eco_swap: worst clock pin slew %.1f ps at TT, %d nets over %.1f ps" $worst [llength $over] $clock_target]

    # Swap each such net's driver to a faster flavour.
    # A larger buffer would change the footprint, and its routing would move the wires of the tree.
    set left 0
    foreach net $over {
        set driver [net_driver $net]
        if {$driver eq "" || [swap_until $driver [list load_slew_miss $net $clock_target]] > 0.0} {
            puts "eco_swap: clock net [$net getName] stays over $clock_target ps"
            incr left
        }
    }
    puts "eco_swap: $left clock nets left over the target"
    write_changes base $out/${eco_stem}_clock.changes flow/eco_swap.tcl
    exit
}

# Time the slow and fast corners with the clock swaps applied
read_timing_views
read_eco_timing
source $out/${eco_stem}_clock.changes

# Find the data pins over the slew target. A design limit at the target lists them, and one at the limit restores the check.
set slew_limit 320.0
set slew_target [expr {$slew_limit * (1.0 - $eco_slew_margin / 100.0)}]
set_max_transition $slew_target [current_design]
with_output_to_variable text {report_check_types -max_slew -violators}
set_max_transition $slew_limit [current_design]
set slew_nets {}
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
        dict set slew_nets [$net getName] $net
    }
}
puts "eco_swap: [dict size $slew_nets] nets with pins over $slew_target ps"

# Swap their drivers to faster flavours
dict for {name net} $slew_nets {
    set driver [net_driver $net]
    if {$driver eq "" || [swap_until $driver [list load_slew_miss $net $slew_target]] > 0.0} {
        puts "eco_swap: net $name stays over $slew_target ps"
    }
}

# Setup slack under the target, less the target
proc setup_miss {pin target} {
    return [expr {$target - [pin_slack $pin max slow]}]
}

# Swap the combinational cells of each endpoint's worst path under the setup target, one at a time.
# Sequential cells, clock gates and delay cells stay, since their speed sets hold.
# The paths are read before any swap, because a swap frees the timer's path objects.
set setup_target 10.0
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_target -sort_by_slack -group_path_count 1000 -endpoint_path_count 1] {
    set insts {}
    foreach path_pin [[$path_end path] pins] {
        set cell [[$path_pin instance] liberty_cell]
        if {$cell eq "NULL" || [get_name $cell] in $hold_cells || [string match ICG* [get_name $cell]]} continue
        set inst [sta::sta_to_db_inst [$path_pin instance]]
        if {[[$inst getMaster] isSequential] || $inst in $insts} continue
        lappend insts $inst
    }
    lappend endpoints [list [$path_end pin] $insts]
}
puts "eco_swap: [llength $endpoints] endpoints under $setup_target ps of setup"
foreach endpoint $endpoints {
    lassign $endpoint pin insts
    set before [pin_slack $pin max slow]
    foreach inst $insts {
        if {[setup_miss $pin $setup_target] <= 0.0} break
        swap_until $inst [list setup_miss $pin $setup_target]
    }
    puts [format "eco_swap: setup at %s from %.2f to %.2f ps" [get_full_name $pin] $before [pin_slack $pin max slow]]
}

# Report what the list leaves
set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0] slack]]
set hold [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0] slack]]
puts [format "eco_swap: setup %.2f ps at SS, hold %.2f ps" $setup $hold]
report_check_types -max_slew -max_capacitance -violators
write_changes base $out/$eco_stem.changes flow/eco_swap.tcl
