# Shift-mode hold repair

source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] .. scripts rc_density.tcl]
set stage $::env(SHIFT_STAGE)
set part $::env(SHIFT_PART)
if {$stage ni {5_cts 6_1_grt}} {
    error "shift: SHIFT_STAGE is $stage, not 5_cts or 6_1_grt"
}
if {$part ni {repair check}} {
    error "shift: SHIFT_PART is $part, not repair or check"
}
set routed [expr {$stage eq "6_1_grt"}]

# Estimate from the stored global routes by the layer values, read back as fixed parasitics so that repair does not route every changed net again.
# The density-scaled estimate needs the usage of a global route made in this session, which a loaded database lacks.
proc estimate {name} {
    if {$::routed} {
        file mkdir $::env(SCRATCH_DIR)
        layer_estimate $::env(SCRATCH_DIR)/$name
    } else {
        estimate_parasitics -placement
    }
}

# Worst slack into the asynchronous set and clear pins at one corner, in ps
proc async_slack {corner side} {
    set paths [find_timing_paths -to [all_registers -async_pins] -path_delay $side -scenes $corner -group_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Add recovery and removal, which report_stage leaves out, to a stage report
proc report_async {stage} {
    global out
    set handle [open $out/$stage.rpt a]
    set recovery [async_slack slow max]
    puts $handle "recovery_wns [ps $recovery] ps"
    puts "$stage: recovery WNS [ps $recovery] ps"
    foreach corner {slow fast} {
        set removal [async_slack $corner min]
        puts $handle "removal_wns_$corner [ps $removal] ps"
        puts "$stage: removal WNS [ps $removal] ps at the $corner corner"
    }
    close $handle
}

# Time the shift mode without the check for unconstrained endpoints, because with
# scan_en held at 1 the D pin of every scan flop is untimed in this mode
if {$part eq "repair"} {
    read_db $out/$stage.odb
    set ::clock_tree_built 1
    read_timing_views
    read_constraints $::env(SDC_SHIFT)
    set_propagated_clock [all_clocks]
    set_estimates
    if {$routed} {
        set_route_layers
    }

    estimate ${stage}_shift_before
    report_stage ${stage}_shift_before
    report_async ${stage}_shift_before

    # Repair on the estimate just reported, then route the new buffers
    if {$routed} {
        global_route -start_incremental
    }
    set start [clock seconds]
    repair_hold 10
    puts "shift: hold repair in [expr {[clock seconds] - $start}] s"
    detailed_placement
    check_placement -verbose
    if {$routed} {
        global_route -end_incremental -allow_congestion
    }

    estimate ${stage}_shift
    report_stage ${stage}_shift
    report_async ${stage}_shift
    if {$routed} {
        write_guides $out/${stage}_shift.guide
    }
    write_db $out/${stage}_shift.odb
} else {

    # Time the repaired database in func mode again, since the shift hold buffers sit on func paths too
    read_db $out/${stage}_shift.odb
    set ::clock_tree_built 1
    read_timing_views
    read_flow_constraints
    set_estimates
    estimate ${stage}_shift_func
    report_stage ${stage}_shift_func
}
