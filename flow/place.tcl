# Placement

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] place_setup.tcl]
read_db $out/4_1_global.odb
read_timing_views
read_constraints $::env(SDC_FUNC)
set_estimates
clock_gates_early
set block [ord::get_db_block]

# Buffer every port at its pin, so that repair can build reset and other input nets as buffered trees
buffer_ports -inputs -outputs

# Buffer the scan and test enables too, which buffer_ports skips as constants of the func mode
foreach port {scan_en test_mode} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / [$block getDbUnitsPerMicron]}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -location [list $x $y] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
check_constrained

# Repair slew, capacitance and fanout, then legalize.
# The lockup latches are released meanwhile, because repair stops at a dont_touch load (RSZ-3006) where a chain's net also feeds logic.
estimate_parasitics -placement
set lockups {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [string match scan_lockup_* [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend lockups $inst
    }
}
repair_design
foreach inst $lockups {
    $inst setDoNotTouch 1
}

connect_supplies
detailed_placement

optimize_mirroring
check_placement -verbose

# Repair setup to the table's margin on the legal placement, then legalize what repair moved.
# Legalizing the resized cells cost 5.4 ps in r14's first try, so repair and legalization go in rounds until the legal result holds.
source [file join [file dirname [info script]] margins.tcl]
set setup_target [dict get $setup_margin(4_place) clk_core]
set start [clock seconds]
foreach round {1 2 3} {
    estimate_parasitics -placement
    set worst [sta::time_sta_ui [[lindex [find_timing_paths -path_group clk_core -path_delay max -scenes slow] 0] slack]]
    puts [format "place: setup round %d starts at %.1f ps, against %s ps" $round $worst $setup_target]
    if {$worst >= $setup_target} break
    repair_timing -setup -setup_margin $setup_target -repair_tns 100
    detailed_placement
}
puts "place: setup repair in [expr {[clock seconds] - $start}] s"
check_placement -verbose

# Report timing at the slow corner, per clock
estimate_parasitics -placement
check_constrained
set report [open $out/4_place.rpt w]
puts $report "unconstrained_endpoints 0"
foreach clock [lmap clock [all_clocks] {get_full_name $clock}] {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_group $clock -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [$path slack]
        if {$worst eq ""} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    puts $report [format "wns_%s %.1f ps" $clock [expr {[sta::time_sta_ui $worst]}]]
    puts $report [format "tns_%s %.1f ps" $clock [expr {[sta::time_sta_ui $total]}]]
}
puts $report [format "utilization %.1f%%" [utilization]]
close $report
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded > $out/4_place.paths
write_db $out/4_place.odb
