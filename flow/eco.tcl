# Timing ECO on the routed database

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

# Record every cell's master and place, to find what the repair touches
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Repair the remaining setup and hold misses on the extracted parasitics
if {$::env(SETUP_REPAIR) eq "skip"} {
    puts "WARNING: setup repair skipped, as SETUP_REPAIR asks"
} else {
    repair_timing -setup -setup_margin 5 -skip_pin_swap
}
repair_hold 5

# Let only new and resized cells move while they are legalized
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* $name]} continue
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "eco: [llength $changed] cells added or resized"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Drop the wires of every net on a changed cell that the repairs left wired, so that the router draws them again.
# The repairs already remove the wires of the nets that they split or reconnect.
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        incr unrouted
    }
}
puts "eco: $rerouted more nets unwired here, $unrouted nets to route again"
global_route -end_incremental -allow_congestion

# Route the changes
detailed_route -output_drc $out/7_1_eco.drc -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations router violations"

estimate_parasitics -global_routing
report_stage 7_1_eco
set handle [open $out/7_1_eco.rpt a]
puts $handle "cells_changed [llength $changed]"
puts $handle "nets_rerouted $rerouted"
puts $handle "router_violations $violations"
close $handle
write_db $out/7_1_eco.odb
if {$violations > 0} {
    error "eco: $violations router violations remain, see $out/7_1_eco.drc"
}
