# Global route

source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] .. scripts rc_density.tcl]
read_db $out/5_cts_shift.odb
set ::clock_tree_built 1
read_timing_views
read_flow_constraints
set_estimates

# Route signals on M2 to M7 and clocks on M4 to M7, leaving M8 and M9 to the grid
set_route_layers

# Route, keeping a congested result so that its overflow can be reported
set congestion $out/6_1_grt.congestion
file delete -force $congestion
set start [clock seconds]
global_route -congestion_iterations 100 -congestion_report_file $congestion -allow_congestion -verbose
puts "grt: routed in [expr {[clock seconds] - $start}] s"

# Report on the density-scaled estimate, which follows extraction more closely than the layer values alone
source [file join [file dirname [info script]] margins.tcl]
file mkdir $::env(SCRATCH_DIR)
density_estimate $::env(SCRATCH_DIR)/6_1_grt_routed
report_stage 6_1_grt_routed

# Repair slew on the live routed estimate, then route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion -allow_congestion

# Repair setup to the table's margin, starting on a fresh estimate of the routes that slew repair left
set setup_target [dict get $setup_margin(6_1_grt) clk_core]
density_estimate $::env(SCRATCH_DIR)/6_1_grt_design
repair_setup_rounds 6_1_grt $setup_target $::env(SCRATCH_DIR)/6_1_grt_design.usage $congestion

# Repair hold on the density-scaled estimate read back as fixed parasitics, because with live estimates every hold buffer reroutes its nets at once (over 45 minutes for 3,747 endpoints).
# Delay cells that would take setup under the margin are refused.
global_route -start_incremental
set start [clock seconds]
repair_hold 10 $setup_target
puts "grt: hold repair in [expr {[clock seconds] - $start}] s"
detailed_placement
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
density_estimate $::env(SCRATCH_DIR)/6_1_grt_hold
report_stage 6_1_grt_hold

# Take back on the other paths what hold repair spent, keeping its delay cells
repair_setup_rounds 6_1_grt_after_hold $setup_target $::env(SCRATCH_DIR)/6_1_grt_hold.usage $congestion 1

# Repair antennas where the technology gives rules
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        incr antenna_rules
    }
}
if {$antenna_rules > 0} {
    repair_antennas -iterations 5 -ratio_margin 20
    check_placement -verbose
} else {
    puts "grt: the technology LEF has no antenna rules on any layer, so no diodes are inserted"
}
check_antennas -report_file $out/6_1_grt.antenna

# Count overflowed edges from the congestion report, which global_route writes only when some remain
proc congested_edges {report} {
    set boxes {}
    if {[file exists $report]} {
        set handle [open $report]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
                lappend boxes [list $x0 $y0 $x1 $y1]
            }
        }
        close $handle
    }
    return $boxes
}

# Read the overflow summed over the layers from the final report that a verbose route prints
proc layer_overflow {summary} {
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $summary -> horizontal vertical total]} {
        error "grt: the route printed no final congestion report"
    }
    return $total
}

# Spread the cells under edges that the incremental routes after repair left congested, then route their nets again.
# In r12 one edge stayed one track over after the repairs, under a cluster of spill-map time registers, and rerouting its nets alone did not clear it.
# FastRoute marks edges on its 2D grid, which sums the layers, while the guides that detailed routing follows come from its layer assignment.
# Edges that stay marked are therefore judged by the overflow per layer of the last route.
# In r15 one marked edge beside a staging SRAM's corner stayed one track over with no layer over, and a full route to clear it cost 150 ps of setup.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes [congested_edges $congestion]
set overflow 0
foreach halo {2 4 6} {
    if {[llength $boxes] == 0} break
    set cells {}
    foreach box $boxes {
        lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
        set reach [expr {$halo * $dbu}]
        foreach inst [$block getInsts] {
            if {[$inst isFixed] || [[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
            set bounds [$inst getBBox]
            if {[$bounds xMax] > $x0 - $reach && [$bounds xMin] < $x1 + $reach && [$bounds yMax] > $y0 - $reach && [$bounds yMin] < $y1 + $reach} {
                lappend cells [sta::find_instance [$inst getName]]
            }
        }
    }
    puts "grt: [llength $boxes] congested edges after repair, spreading [llength $cells] cells within $halo um of them"
    global_route -start_incremental
    set_placement_padding -instances $cells -left 1 -right 1
    detailed_placement
    file delete -force $congestion
    utl::teeStringBegin
    global_route -end_incremental -congestion_report_file $congestion -allow_congestion -verbose
    set overflow [layer_overflow [utl::teeStringEnd]]
    set boxes [congested_edges $congestion]
}
set marked [llength $boxes]
puts "grt: $overflow overflow on the layers, $marked marked 2D edges remain"

density_estimate $::env(SCRATCH_DIR)/6_1_grt
report_stage 6_1_grt
set handle [open $out/6_1_grt.rpt a]
puts $handle "overflow $overflow"
puts $handle "marked_edges $marked"
puts $handle "antenna_rules $antenna_rules"
close $handle

write_guides $out/6_1_grt.guide
if {$overflow > 0} {
    write_db $out/6_1_grt.failed.odb
    error "grt: $overflow overflow on the layers remains, see $congestion"
}
write_db $out/6_1_grt.odb
