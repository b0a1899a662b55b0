# Back-end stage set-up

source [file join [file dirname [info script]] load.tcl]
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
