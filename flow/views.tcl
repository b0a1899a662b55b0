# Timing views at one corner

source [file join [file dirname [info script]] load.tcl]
suppress_message STA 1111
set stem $::env(VIEW_STEM)
set corner $::env(VIEW_CORNER)
set part $::env(VIEW_PART)
set spef $out/$stem.$corner.spef
read_db $out/$stem.odb

# Load this corner alone, because with several corners the model takes the slow clock-to-output at the fast one
foreach lib [concat [set libs_$corner] $macro_libs] {
    read_liberty $lib
}

if {$part eq "report"} {

    # Extract with the kit's single rule set, which serves every corner
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    puts "views: wrote $spef"
    read_spef $spef

    # Report each clock in the func mode on the extracted parasitics
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    check_constrained
    set report [open $out/$stem.$corner.rpt w]
    foreach clock [lsort [lmap item [all_clocks] {sta::get_name $item}]] {
        foreach side {max min} {
            set kind [expr {$side eq "max" ? "setup" : "hold"}]
            set paths [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1]
            set worst [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
            set total 0.0
            foreach path [find_timing_paths -path_group $clock -path_delay $side \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
                set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
            }
            puts $report "${kind}_wns_$clock $worst ps"
            puts $report [format "%s_tns_%s %.1f ps" $kind $clock $total]
            puts [format "views: %s %s %s WNS %s ps TNS %.1f ps" $corner $clock $kind $worst $total]
        }
    }
    close $report
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $out/$stem.$corner.paths
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $out/$stem.$corner.paths

} elseif {$part eq "model"} {

    # Strip the port drivers, which write_timing_model would count into every arc
    set handle [open $::env(SDC_FUNC)]
    set text [read $handle]
    close $handle
    if {![regsub -all -line {^set_driving_cell .*$} $text {} text]} {
        error "views: $::env(SDC_FUNC) sets no driving cell to strip"
    }
    set model_sdc $::env(SCRATCH_DIR)/$stem.$corner.model.sdc
    set handle [open $model_sdc w]
    puts $handle $text
    close $handle

    read_spef $spef
    set ::clock_tree_built 1
    read_constraints $model_sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${stem}_$corner -cell_name zws_top $out/$stem.$corner.lib
    puts "views: wrote $out/$stem.$corner.lib"

} else {
    error "views: VIEW_PART is '$part', not report or model"
}
