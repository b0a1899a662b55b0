# Timing ECO on the routed database

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
read_db $out/$eco_base.odb

set block [ord::get_db_block]
set start [clock seconds]

# Replay commands of the change list, each noting the nets whose pins it changes.
# The list is read twice: Vt swaps go first, before the router tracks changes, so that their nets keep their wires.
set changed_nets {}
set new_insts {}
set placed_insts {}
set pass swaps

proc note_nets {inst} {
    global changed_nets
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set changed_nets [$net getName] 1
        }
    }
}

proc eco_net {name {type SIGNAL} {rule ""}} {
    if {$::pass eq "swaps"} return
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists already"
    }
    $net setSigType $type
    if {$rule ne ""} {
        set ndr [[ord::get_db_block] findNonDefaultRule $rule]
        if {$ndr eq "NULL"} {
            error "eco: no routing rule $rule for net $name"
        }
        $net setNonDefaultRule $ndr
    }
}

# Delete a net that the plan emptied; its wires go with it
proc eco_net_delete {name} {
    if {$::pass eq "swaps"} return
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name to delete"
    }
    if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
        error "eco: net $name still has pins"
    }
    odb::dbNet_destroy $net
}

proc eco_add {name master_name x y orient} {
    global new_insts placed_insts
    if {$::pass eq "swaps"} return
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
    lappend placed_insts $inst
}

proc eco_swap {name master_name same_pins} {
    if {($::pass eq "swaps") != $same_pins} return
    set inst [find_inst $name]
    if {!$same_pins} {
        note_nets $inst
        lappend ::placed_insts $inst
    }
    if {![$inst swapMaster [[ord::get_db] findMaster $master_name]]} {
        error "eco: $name cannot take $master_name"
    }
}

proc eco_move {name x y orient} {
    if {$::pass eq "swaps"} return
    set inst [find_inst $name]
    note_nets $inst
    lappend ::placed_insts $inst
    $inst setOrient $orient
    $inst setLocation $x $y
}

proc eco_connect {name pin net_name} {
    global changed_nets
    if {$::pass eq "swaps"} return
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed_nets [$old getName] 1
        $iterm disconnect
    }
    if {$net_name ne ""} {
        set net [[ord::get_db_block] findNet $net_name]
        if {$net eq "NULL"} {
            error "eco: no net $net_name for $name/$pin"
        }
        $iterm connect $net
        dict set changed_nets $net_name 1
    }
}

# Replay the Vt swaps, then the other changes under the router's tracking
source $out/$eco_stem.changes
set_route_layers
global_route -start_incremental
set pass edits
source $out/$eco_stem.changes
puts "eco: replayed $out/$eco_stem.changes, [llength $new_insts] cells added"

# Take out the fillers under new and moved cells, whose gaps the finish fills again
set rows {}
foreach inst $placed_insts {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set fillers_removed 0
foreach inst [$block getInsts] {
    if {![string match FILLER* [$inst getName]]} continue
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    foreach span [dict get $rows [$box yMin]] {
        if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} {
            odb::dbInst_destroy $inst
            incr fillers_removed
            break
        }
    }
}
puts "eco: $fillers_removed fillers removed under new cells"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Drop the wires of exactly the changed nets, and of any net that the router could not reach on an earlier try
set extra_list $out/$eco_stem.extra_nets
if {[file exists $extra_list]} {
    set handle [open $extra_list]
    foreach name [split [string trim [read $handle]] \n] {
        dict set changed_nets $name 1
    }
    close $handle
    puts "eco: nets from $extra_list added"
}
# A pin that the router found without an access point on an earlier try (DRT-1231), on a cell that the list left alone:
# the old wires around it block the access, so every net of that cell loses its wires too
set pin_list $out/$eco_stem.extra_pins
if {[file exists $pin_list]} {
    set handle [open $pin_list]
    foreach pin [split [string trim [read $handle]] \n] {
        set cut [string last / $pin]
        if {$cut < 0} {
            error "eco: $pin in $pin_list names no pin"
        }
        set inst [find_inst [string range $pin 0 [expr {$cut - 1}]]]
        note_nets $inst
        puts "eco: nets of [$inst getName] rerouted, after $pin had no access point"
    }
    close $handle
}
# ECO_REROUTE=all drops the wires of every signal and clock net, and the router routes them all again on the
# global routes that it keeps. The changed nets alone (ECO_REROUTE=changed) route fastest, but in run r17 the router
# stopped in each of four tries on another pin without an access point, each on a cell that no change had touched.
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "changed"}]
if {$reroute eq "all"} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            dict set changed_nets [$net getName] 1
        }
    }
    puts "eco: every signal and clock net loses its wires"
} elseif {$reroute ne "changed"} {
    error "eco: ECO_REROUTE is $reroute; it takes all or changed"
}
set rerouted 0
dict for {name unused} $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental -allow_congestion

# Count every signal net without wires, to catch one dropped outside the list
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        incr unrouted
    }
}
puts "eco: $rerouted changed nets, $unrouted nets without wires"
if {$unrouted > $rerouted} {
    error "eco: $unrouted nets lack wires, more than the $rerouted changed ones"
}

# Route the changed nets
detailed_route -output_drc $out/$eco_stem.drc -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $out/$eco_stem.antenna
set minutes [expr {([clock seconds] - $start) / 60.0}]
puts [format "eco: %d router violations, %.1f min from load" $violations $minutes]
if {![design_is_routed]} {
    error "eco: some nets are left unrouted"
}

set report [open $out/$eco_stem.rpt w]
puts $report "cells_added [llength $new_insts]"
puts $report "nets_rerouted $rerouted"
puts $report "router_violations $violations"
puts $report [format "eco_minutes %.1f" $minutes]
close $report
if {$violations > 0} {
    write_db $out/$eco_stem.failed.odb
    error "eco: $violations router violations remain, see $out/$eco_stem.drc"
}
write_db $out/$eco_stem.odb
