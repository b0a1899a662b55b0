# Wire RC estimate against extraction

set minimum_length 20.0
set cap_tolerance 0.10
set cap_share_needed 0.90
set wns_tolerance 0.03
set reference_clock clk_core

proc fail {message} {
    puts "rc_correlation: FAIL: $message"
    exit 1
}

# Report how long a step took
proc took {step start} {
    puts "rc_correlation: $step took [expr {[clock seconds] - $start}] s"
}

# Worst setup slack of each clock, in ps
proc clock_wns {} {
    # Read the constraints again on the parasitics just annotated, as sign-off reads them after the SPEF:
    # their port budgets count from the mean clock arrival that the constraints take when they are read
    read_constraints $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    set result {}
    foreach clock [lsort [lmap item [all_clocks] {sta::get_name $item}]] {
        set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
        if {[llength $paths] == 0} {
            fail "no setup path in clock $clock"
        }
        dict set result $clock [sta::time_sta_ui [[lindex $paths 0] slack]]
    }
    if {[dict size $result] == 0} {
        fail "no clocks defined"
    }
    return $result
}

# Total capacitance of every net in a SPEF, in fF
proc spef_caps {file} {
    if {![file exists $file]} {
        fail "no SPEF $file"
    }
    set handle [open $file]
    set names {}
    set caps {}
    set scale ""
    set in_map 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set scale [expr {$value * [dict get {FF 1.0 PF 1000.0 NF 1e6} [string toupper $unit]]}]
        } elseif {[string match {\*NAME_MAP*} $line]} {
            set in_map 1
        } elseif {$in_map && [regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
            dict set names $key [string map {\\ {}} $name]
        } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key total]} {
            set in_map 0
            if {![string is double -strict $total]} {
                fail "$file has an unreadable total on D_NET $key"
            }
            set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
            dict set caps $name $total
        }
    }
    close $handle
    if {$scale eq ""} {
        fail "$file has no *C_UNIT"
    }
    if {[dict size $caps] == 0} {
        fail "$file has no *D_NET"
    }
    return [dict map {name total} $caps {expr {$total * $scale}}]
}

# Half perimeter of a net's pins in um, which the routed length never undercuts
proc net_span {net} {
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs] == 0} {
        return 0.0
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {$span / double($::dbu)}]
}

# Turn any tool error into a failed check
if {[catch {
    foreach name {TECH_DIR OUT_DIR THREADS SDC_FUNC SCRATCH_DIR FLOW_HOME} {
        if {![info exists ::env($name)]} {
            fail "environment variable $name is not set"
        }
    }
    source [file join [file dirname [info script]] .. flow load.tcl]
    source [file join [file dirname [info script]] rc_density.tcl]
    suppress_message STA 1111
    set stem [expr {[info exists ::env(RC_STEM)] ? $::env(RC_STEM) : "6_final"}]
    set scratch $::env(SCRATCH_DIR)
    file mkdir $scratch
    set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    if {![file exists $rules]} {
        fail "no extraction rules $rules"
    }

    # Read the routed database
    if {![file exists $out/$stem.odb]} {
        fail "no database $out/$stem.odb"
    }
    puts "rc_correlation: reading $out/$stem.odb"
    read_db $out/$stem.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {$routed == 0} {
        fail "$stem has no detailed routes"
    }
    puts "rc_correlation: $routed routed signal nets"

    # Remove the SPEF files of an earlier run, so that a step that writes nothing cannot pass on them
    set layer_file $scratch/$stem.layer.spef
    set estimate_file $scratch/$stem.density.spef
    set extracted_file $scratch/$stem.extracted.spef
    file delete -force $layer_file $estimate_file $extracted_file

    # Time func mode at the slow corner on the built tree
    foreach lib [concat $libs_SS $macro_libs] {
        read_liberty $lib
    }
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    source $::env(TECH_DIR)/rc.tcl
    if {[sta::find_clock $reference_clock] eq "NULL"} {
        fail "no clock $reference_clock in $::env(SDC_FUNC)"
    }
    set period [sta::time_sta_ui [[sta::find_clock $reference_clock] period]]

    # Estimate from global routes with the per-layer values alone, for comparison
    puts "rc_correlation: global routing $stem for the estimate"
    set start [clock seconds]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set layer_wns [clock_wns]
    took "global routing and layer estimate" $start

    # Scale the estimate by routing density, which is the estimate judged here
    set start [clock seconds]
    density_estimate $scratch/$stem
    set estimated_wns [clock_wns]
    took "density estimate" $start

    # Extract the detailed routes
    puts "rc_correlation: extracting $stem"
    set start [clock seconds]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $extracted_file
    took extraction $start
    if {![file exists $extracted_file]} {
        fail "extraction wrote no $extracted_file"
    }
    read_spef $extracted_file
    set extracted_wns [clock_wns]

    # Compare the capacitance of routed signal nets whose pins span more than the minimum length
    set estimated [spef_caps $estimate_file]
    set layer_only [spef_caps $layer_file]
    set extracted [spef_caps $extracted_file]
    set compared 0
    set within 0
    set layer_within 0
    set missing 0

    # Keep each routed signal net's span beside the SPEF files, for a later fit of the density values
    set spans [open $scratch/$stem.nets w]
    puts $spans "net\ttype\tspan"
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        if {[$net getWire] eq "NULL"} continue
        set name [string map {\\ {}} [$net getName]]
        set span [net_span $net]
        puts $spans [format "%s\tSIGNAL\t%.3f" $name $span]
        if {$span <= $minimum_length} continue
        if {![dict exists $estimated $name] || ![dict exists $extracted $name]} {
            incr missing
            continue
        }
        set reference [dict get $extracted $name]
        incr compared
        if {$reference > 0 && abs([dict get $estimated $name] - $reference) <= $cap_tolerance * $reference} {
            incr within
        }
        if {$reference > 0 && [dict exists $layer_only $name] && abs([dict get $layer_only $name] - $reference) <= $cap_tolerance * $reference} {
            incr layer_within
        }
    }
    close $spans
    if {$compared == 0} {
        fail "no routed signal net over $minimum_length um found in both SPEF files"
    }
    if {$missing > 0.01 * ($compared + $missing)} {
        fail "$missing nets over $minimum_length um are missing from one SPEF file"
    }
    set share [expr {double($within) / $compared}]
    puts [format "rc_correlation: with the layer values alone, %d of %d nets within %.0f%% (%.1f%%)" \
        $layer_within $compared [expr {100 * $cap_tolerance}] [expr {100.0 * $layer_within / $compared}]]
    puts [format "rc_correlation: capacitance within %.0f%% of extraction on %d of %d nets over %.0f um (%.1f%%, needed %.0f%%)" \
        [expr {100 * $cap_tolerance}] $within $compared $minimum_length [expr {100 * $share}] [expr {100 * $cap_share_needed}]]
    set failures 0
    if {$share < $cap_share_needed} {
        puts "rc_correlation: capacitance estimate misses on too many nets"
        incr failures
    }

    # Compare each clock's WNS, with the gap taken against the core period
    if {[lsort [dict keys $estimated_wns]] ne [lsort [dict keys $extracted_wns]]} {
        fail "estimate and extraction time different clocks"
    }
    foreach clock [dict keys $extracted_wns] {
        set estimate [dict get $estimated_wns $clock]
        set reference [dict get $extracted_wns $clock]
        set gap [expr {abs($estimate - $reference) / $period}]
        puts [format "rc_correlation: %s WNS estimated %.1f ps, extracted %.1f ps, gap %.2f%% of %.0f ps (limit %.0f%%), layer values alone %.1f ps" \
            $clock $estimate $reference [expr {100 * $gap}] $period [expr {100 * $wns_tolerance}] [dict get $layer_wns $clock]]
        if {$gap > $wns_tolerance} {
            puts "rc_correlation: $clock estimated WNS is off"
            incr failures
        }
    }
} message]} {
    fail [lindex [split $message "\n"] 0]
}

if {$failures > 0} {
    fail "$failures of [expr {[dict size $extracted_wns] + 1}] figures missed"
}
puts "rc_correlation: PASS"
