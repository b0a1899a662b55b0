# Back-end stage set-up

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
suppress_message STA 1111

# Read the func constraints, then free the scan enable.
# The flow times one mode at a time, so shift paths get their hold repair
# this way; sign-off holds scan_en by case analysis in each mode.
# test_mode stays at 0, because its reset bypass would put the raw reset
# pins in front of the gated port outputs, a path that only shift mode has.
proc read_flow_constraints {} {
    read_constraints $::env(SDC_FUNC)
    check_constrained
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    unset_case_analysis [get_ports scan_en]

    # Chains of the through-bus start at core-timed scan inputs; only the shift mode, where all clocks run in phase, times that path
    set_false_path -from [get_ports scan_in*] -to [get_clocks clk_rrb]
}

# Worst and total slack of one path group at one corner, in ps
proc group_slack {group corner side} {
    set paths [find_timing_paths -path_group $group -path_delay $side -scenes $corner -group_path_count 1]
    if {[llength $paths] == 0} {
        return [list "" 0.0]
    }
    set worst [sta::time_sta_ui [[lindex $paths 0] slack]]
    set total 0.0
    if {$worst < 0} {
        foreach path [find_timing_paths -path_group $group -path_delay $side -scenes $corner \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
        }
    }
    return [list $worst $total]
}

proc clock_names {} {
    return [lsort [lmap clock [all_clocks] {sta::get_name $clock}]]
}

proc ps {value} {
    return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

# Write a stage report: setup at the slow corner first, as the margin check reads it, then hold at both
proc report_stage {stage} {
    global out
    set report [open $out/$stage.rpt w]
    puts $report "stage $stage"
    foreach clock [clock_names] {
        lassign [group_slack $clock slow max] worst total
        puts $report "wns_$clock [ps $worst] ps"
        puts $report "tns_$clock [ps $total] ps"
        puts "$stage: $clock setup WNS [ps $worst] ps TNS [ps $total] ps"
    }
    foreach clock [clock_names] {
        foreach corner {slow fast} {
            lassign [group_slack $clock $corner min] worst total
            puts $report "hold_wns_${clock}_$corner [ps $worst] ps"
            puts $report "hold_tns_${clock}_$corner [ps $total] ps"
            puts "$stage: $clock hold WNS [ps $worst] ps TNS [ps $total] ps at the $corner corner"
        }
    }

    # Crossings and resets under set_max_delay form a group of their own
    set worst ""
    catch {lassign [group_slack [list {path delay}] slow max] worst total}
    puts $report "max_delay_wns [ps $worst] ps"
    puts "$stage: max_delay paths WNS [ps $worst] ps"
    puts $report [format "utilization %.1f%%" [utilization]]
    puts $report "instances [llength [[ord::get_db_block] getInsts]]"
    close $report
    report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded > $out/$stage.paths
    report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded >> $out/$stage.paths
    puts "$stage: report in $out/$stage.rpt"
}

# Free the delay cells for hold repair alone, and refuse any that would take setup under the setup margin
proc repair_hold {margin {setup_margin 0}} {
    global hold_cells
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent 40
    set_dont_use $hold_cells
}

# Repair setup to a target in up to three rounds, starting on the density-scaled estimate read from a usage file's route.
# Repair times on the live global routes, with each layer at the density model's capacitance for its mean usage, so that the nets it
# changes are routed and weighted as the check weighs them; on the placement estimate they read 50 to 140 ps better than the check in r13.
# Each round is judged on a fresh density-scaled estimate, which is loaded when the proc returns.
# With keep_hold set, the delay cells that hold repair inserted are held, so that the round spends none of their delay.
proc repair_setup_rounds {name target usage congestion {keep_hold 0}} {
    global hold_cells
    if {$::env(SETUP_REPAIR) eq "skip"} {
        puts "WARNING: setup repair skipped, as SETUP_REPAIR asks"
        return
    }
    set held {}
    if {$keep_hold} {
        foreach inst [[ord::get_db_block] getInsts] {
            set master [[$inst getMaster] getName]
            foreach pattern $hold_cells {
                if {[string match $pattern $master]} {
                    lappend held $inst
                    break
                }
            }
        }
        foreach inst $held {
            $inst setDoNotTouch 1
        }
        puts "$name: [llength $held] delay cells held through setup repair"
    }
    set aim $target
    set repaired ""
    foreach round {1 2 3} {
        set worst [lindex [group_slack clk_core slow max] 0]
        puts "$name: setup round $round starts at [ps $worst] ps on the density-scaled estimate, against $target ps"
        if {$worst ne "" && $worst >= $target} break

        # Aim above the target by what the last round's own estimate read over the check, because the
        # critical nets lie in denser gcells than the mean usage gives (31 ps in r14's first tree stage)
        if {$round > 1 && $repaired ne "" && $repaired > $worst} {
            set aim [expr {$aim + $repaired - $worst}]
        }
        routed_layer_rc $usage
        estimate_parasitics -global_routing
        global_route -start_incremental
        repair_timing -setup -setup_margin $aim {*}$::env(SETUP_REPAIR)
        set repaired [lindex [group_slack clk_core slow max] 0]
        puts "$name: repair aimed at [ps $aim] ps and ends at [ps $repaired] ps on its own estimate"
        detailed_placement
        file delete -force $congestion
        global_route -end_incremental -congestion_report_file $congestion -allow_congestion
        source $::env(TECH_DIR)/rc.tcl
        density_estimate $::env(SCRATCH_DIR)/${name}_round$round
        set usage $::env(SCRATCH_DIR)/${name}_round$round.usage
    }
    foreach inst $held {
        $inst setDoNotTouch 0
    }
}
