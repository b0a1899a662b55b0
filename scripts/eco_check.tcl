# Check of an ECO change list before its replay: load the round's layout with its extraction, apply the list without routing, and time it.
# The plan's own session times the nets that its repairs touched on other parasitics than their extraction, even where a repair was undone;
# this session touches only the nets that the list changes, so every other net keeps its extraction.
# Fails when setup misses at SS, hold misses at either corner or a pin is over the slew limit. Every changed net, clock nets included, is timed on its placement estimate.
# Environment as for flow/eco_plan.tcl; ECO_CHANGES names the list (default the round's stem with .changes), and ECO_CHECK_MODE the mode (func, the default, or shift).

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir stages.tcl]
source [file join $flow_dir eco_lib.tcl]
source [file join $flow_dir eco_apply.tcl]
read_db $out/$eco_base.odb
set ::clock_tree_built 1
read_timing_views
set changes_file $out/$eco_stem.changes
if {[info exists ::env(ECO_CHANGES)]} {
    set changes_file $::env(ECO_CHANGES)
}
if {![file exists $changes_file]} {
    error "eco_check: no change list $changes_file"
}

# Extraction, then the constraints of the mode that ECO_CHECK_MODE names: func with hold from the scan inputs timed, as the plan reads them, or shift
set mode func
if {[info exists ::env(ECO_CHECK_MODE)]} {
    set mode $::env(ECO_CHECK_MODE)
}
if {$mode eq "func"} {
    read_eco_timing
} elseif {$mode eq "shift"} {
    read_eco_shift_timing
} else {
    error "eco_check: ECO_CHECK_MODE is $mode, not func or shift"
}
puts "eco_check: $mode mode"
est::set_parasitics_src placement
source $changes_file
puts "eco_check: applied $changes_file"

# Estimate every net that the list changed, clock nets included (see estimate_touched in flow/eco_apply.tcl).
# The estimator needs a repair to have run in the session; this one must find nothing to change, or the check would time another design.
eco_snapshot applied
repair_design -slew_margin 0
eco_snapshot repaired
if {$applied_masters ne $repaired_masters || $applied_places ne $repaired_places || $applied_pin_nets ne $repaired_pin_nets} {
    error "eco_check: repair_design changed the design that the list gives"
}
estimate_touched

set failed 0
foreach corner {slow fast} {
    set misses [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    set worst [expr {[llength $misses] ? [sta::time_sta_ui [[lindex $misses 0] slack]] : 0.0}]
    puts [format "eco_check: hold at the %s corner, %d endpoints under 0 ps, worst %.2f ps" $corner [llength $misses] $worst]
    foreach path_end [lrange $misses 0 9] {
        puts [format "eco_check:   %.2f ps at %s" [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]]
    }
    if {[llength $misses] > 0} {
        set failed 1
    }
}
# Setup at SS, over every path group (r12-eco5's check read the first group only, and printed 233.38 ps where the worst was +5.8 ps)
set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0] slack]]
puts [format "eco_check: setup at the slow corner, worst %.2f ps" $setup]
if {$setup < 0.0} {
    set failed 1
}
file mkdir $::env(SCRATCH_DIR)
report_check_types -max_slew -violators > $::env(SCRATCH_DIR)/eco_check.slew
set handle [open $::env(SCRATCH_DIR)/eco_check.slew]
set slew_report [read $handle]
close $handle
set slew_over [regexp -all {VIOLATED} $slew_report]
puts "eco_check: $slew_over slew violations"
puts $slew_report
if {$slew_over > 0} {
    set failed 1
}
if {$failed} {
    puts "eco_check: FAIL"
    exit 1
}
puts "eco_check: PASS"
