# Check of an ECO change list before its replay: load 6_final with its extraction, apply the list without routing, and time it.
# The plan's own session times the nets that its repairs touched on other parasitics than their extraction, even where a repair was undone;
# this session touches only the nets that the list changes, so every other net keeps its extraction.
# Fails when hold misses at either corner or a data pin is over the slew limit at SS.
# Environment as for flow/eco_plan.tcl; ECO_CHANGES names the list (default $OUT_DIR/7_1_eco.changes).

source [file join [file dirname [info script]] .. flow stages.tcl]
read_db $out/6_final.odb
set ::clock_tree_built 1
read_timing_views
set changes_file $out/7_1_eco.changes
if {[info exists ::env(ECO_CHANGES)]} {
    set changes_file $::env(ECO_CHANGES)
}
if {![file exists $changes_file]} {
    error "eco_check: no change list $changes_file"
}

# Extraction first, then the constraints, as the plan and sign-off read them
set_estimates
read_spef -corner slow $out/6_final.SS.spef
read_spef -corner fast $out/6_final.FF.spef
read_flow_constraints
est::set_parasitics_src placement
set block [ord::get_db_block]

# The commands of the change list, applied to the database without routing
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_check: no cell $name in 6_final.odb"
    }
    return $inst
}
proc eco_net {name {type SIGNAL} {rule ""}} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco_check: net $name exists already"
    }
    $net setSigType $type
}
proc eco_net_delete {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco_check: no net $name to delete"
    }
    sta::delete_net [get_nets $name]
}
proc eco_add {name master_name x y orient} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
proc eco_swap {name master_name same_pins} {
    if {![[find_inst $name] swapMaster [[ord::get_db] findMaster $master_name]]} {
        error "eco_check: $name cannot take $master_name"
    }
}
proc eco_move {name x y orient} {
    set inst [find_inst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
}
proc eco_connect {name pin net_name} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_check: no pin $name/$pin"
    }
    set sta_pin [get_pins $name/$pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        disconnect_pin [get_nets [$old getName]] $sta_pin
    }
    if {$net_name ne ""} {
        connect_pin [get_nets $net_name] $sta_pin
    }
}
source $changes_file
puts "eco_check: applied $changes_file"

# The plan's allowance for new clock nets, which have no wire on the estimate either
set extra_pins 0
foreach net [$block getNets] {
    set name [$net getName]
    if {!([string match clknet_eco_* $name] || ([string match net_eco_renew_* $name] && [$net getSigType] eq "CLOCK"))} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        set_clock_uncertainty -hold 34 [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        incr extra_pins
    }
}
puts "eco_check: $extra_pins register clock pins behind new clock nets timed for hold with 34 ps of uncertainty"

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
