# Timing ECO shift-mode hold repair
# The change list of flow/eco_fix.tcl is applied to a fresh load of the round's layout with its extraction and timed in shift mode,
# where a delay cell goes in front of each endpoint under the hold target at either corner. The whole list is written for the check and the replay.

source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] eco_apply.tcl]
read_db $out/$eco_base.odb
set ::clock_tree_built 1
read_timing_views
read_eco_shift_timing

# Apply the repaired list, with only the nets that it changes estimated
remove_fillers
eco_snapshot base
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
est::set_parasitics_src placement
source $out/${eco_stem}_fix.changes
puts "eco_shift: applied $out/${eco_stem}_fix.changes"
eco_snapshot repaired

# The estimator needs a repair in the session; at no margin it must find nothing that the fix stage left
repair_design -slew_margin 0
eco_snapshot estimated
if {$repaired_masters ne $estimated_masters || $repaired_places ne $estimated_places || $repaired_pin_nets ne $estimated_pin_nets} {
    error "eco_shift: repair_design changed the list of the fix stage"
}
estimate_touched
report_stage ${eco_stem}_shift_start

# Hold to the fix stage's target at both corners, with cells and nets of their own names
set hold_prefix shift_hold
set hold_target 5.0
fix_hold $hold_target
set hold [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0] slack]]
puts [format "eco_shift: %d delay cells, then shift hold %.2f ps" [llength $hold_cells_added] $hold]

# Legalize the new cells, and estimate their nets again where they moved
place_changed repaired
foreach name $hold_cells_added {
    foreach iterm [[find_inst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            est::estimate_parasitic_net [get_nets [$net getName]]
        }
    }
}
report_stage ${eco_stem}_shift
write_changes base $out/$eco_stem.changes flow/eco_shift.tcl
