# Timing ECO repair on a fresh load: the plan's change list applied to the round's layout with its extraction, slew and hold repaired again,
# and the whole list written for the replay.
# The plan's session times some nets on other parasitics than the ones the replay will give them:
# - its hold repair's trial changes leave their placement estimate on nets that they touched and undid. In r12-eco4 it read
#   u_rrb_pipe.first_data[507] at +12.5 ps with the launch net _009245_ at 12.6 fF of estimate against 7.2 fF extracted,
#   where sign-off found -0.1 ps at FF and a fresh load with the list applied -0.24 ps;
# - it gives the clock nets that it creates or rewires no wire, and times hold behind them with an allowance instead.
# Here only the nets that the list and this repair change are estimated, clock nets included, and every other net keeps its extraction.
# Hold is repaired by a delay cell in front of each endpoint under the target, sized here, with no trial on any other net.

source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] eco_apply.tcl]
read_db $out/$eco_base.odb
set ::clock_tree_built 1
read_timing_views
read_eco_timing
set block [ord::get_db_block]

remove_fillers
eco_snapshot base
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
est::set_parasitics_src placement
source $out/${eco_stem}_plan.changes
puts "eco_fix: applied $out/${eco_stem}_plan.changes"
eco_snapshot planned

# Slew to the plan's margin; the repair also estimates the data nets that the list changed
repair_design -slew_margin $eco_slew_margin
touch_changed planned
estimate_touched
report_stage ${eco_stem}_fix_start

# Hold target at both corners. The sign-off gap on the path that this repair was made for was 0.14 ps
# (-0.24 ps on a fresh load with e4's list applied, -0.1 ps in sign-off, r12-eco4); 5 ps leaves room for the replay's routing of the changed nets.
set hold_target 5.0

# Faster threshold-voltage variants of a cell, in the order tried
proc faster_variants {master} {
    global dont_use
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
        return {}
    }
    set order {R L SL}
    set variants {}
    foreach faster [lrange $order [expr {[lsearch $order $vt] + 1}] end] {
        set cell ${base}_ASAP7_75t_$faster
        if {$cell in $dont_use || [get_lib_cells -quiet */$cell] eq ""} continue
        lappend variants $cell
    }
    return $variants
}

# Repair setup at the slow corner to the target by threshold-voltage swaps on the worst path of each endpoint under it.
# A swap keeps the cell's footprint and pins, so the replay keeps every wire; combinational cells only, and no hold cell,
# which the plan has already made as fast as hold allows.
proc fix_setup {target} {
    global hold_cells
    set swaps 0
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $target -sort_by_slack -group_path_count 1000 -endpoint_path_count 1] {
        set insts {}
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            set cell [$inst liberty_cell]
            if {$cell eq "NULL"} continue
            set master [[sta::sta_to_db_inst $inst] getMaster]
            if {[$master isSequential] || [get_name $cell] in $hold_cells || [string match ICG* [get_name $cell]]} continue
            if {$inst ni $insts} {
                lappend insts $inst
            }
        }
        lappend endpoints [list [$path_end pin] [sta::time_sta_ui [$path_end slack]] $insts]
    }
    foreach endpoint $endpoints {
        lassign $endpoint pin before insts
        set slack [pin_slack $pin max slow]
        foreach inst $insts {
            if {$slack >= $target} break
            set name [get_full_name $inst]
            set original [get_name [$inst liberty_cell]]
            set kept $original
            foreach variant [faster_variants $original] {
                replace_cell $inst $variant
                set after [pin_slack $pin max slow]
                if {$after > $slack + 0.1} {
                    set kept $variant
                    set slack $after
                    break
                }
            }
            replace_cell $inst $kept
            if {$kept ne $original} {
                incr swaps
                puts [format "eco_fix: %s from %s to %s, setup at %s %.2f ps" $name $original $kept [get_full_name $pin] $slack]
            }
        }
        puts [format "eco_fix: setup at %s from %.2f to %.2f ps" [get_full_name $pin] $before $slack]
    }
    return $swaps
}

# Read the extraction again and estimate every changed net, so that no net keeps an estimate that a swap or a repair left on it
proc refresh_parasitics {} {
    global out eco_base
    read_spef -corner slow $out/$eco_base.SS.spef
    read_spef -corner fast $out/$eco_base.FF.spef
    estimate_touched
}

# Setup to 10 ps at SS: in r12-eco5 the plan read +5.8 ps, and one path through a data net that its data step had split
# came out of the replay at -0.88 ps in sign-off (u_spill.slot_has_group[103] to u_desc_cache.candidates_held[243]).
# Then hold, then the parasitics again, in up to three rounds.
set setup_target 10.0
for {set round 1} {$round <= 3} {incr round} {
    set swaps [fix_setup $setup_target]
    set added_before [llength $hold_cells_added]
    fix_hold $hold_target
    refresh_parasitics
    set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0] slack]]
    set hold [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0] slack]]
    puts [format "eco_fix: round %d, %d swaps, %d delay cells, then setup %.2f ps at SS and hold %.2f ps" $round $swaps \
        [expr {[llength $hold_cells_added] - $added_before}] $setup $hold]
    if {$setup >= $setup_target - 0.5 && $hold >= $hold_target - 0.5} break
}
puts "eco_fix: [llength $hold_cells_added] delay cells added"

# Legalize the new cells into the row gaps, and estimate their nets again where they moved
place_changed planned
foreach name $hold_cells_added {
    foreach iterm [[find_inst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            est::estimate_parasitic_net [get_nets [$net getName]]
        }
    }
}
report_check_types -max_slew -max_capacitance -violators
report_stage ${eco_stem}_fix
write_changes base $out/${eco_stem}_fix.changes flow/eco_fix.tcl
