# Wire RC estimate against extraction

source [file join [file dirname [info script]] .. flow load.tcl]
suppress_message STA 1111
set stem [expr {[info exists ::env(RC_STEM)] ? $::env(RC_STEM) : "6_final"}]
set scratch $::env(SCRATCH_DIR)
set minimum_length 20.0
set cap_tolerance 0.10
set cap_share_needed 0.90
set wns_tolerance 0.03

proc fail {message} {
    puts "rc_correlation: FAIL: $message"
    exit 1
}

if {![file exists $out/$stem.odb]} {
    fail "no database $out/$stem.odb"
}
read_db $out/$stem.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time func mode at the slow corner on the built tree
foreach lib [concat $libs_SS $macro_libs] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(TECH_DIR)/rc.tcl

# Worst setup slack of each clock, in ps
proc clock_wns {} {
    set result {}
    foreach clock [lsort [lmap item [all_clocks] {sta::get_name $item}]] {
        set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
        if {[llength $paths] == 0} {
            fail "no setup path in clock $clock"
        }
        dict set result $clock [sta::time_sta_ui [[lindex $paths 0] slack]]
    }
    return $result
}

# Total capacitance of every net in a SPEF, in fF
proc spef_caps {file} {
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

# Estimate from global routes with the per-layer values
puts "rc_correlation: global routing $stem for the estimate"
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
set estimate_file $scratch/$stem.estimate.spef
estimate_parasitics -global_routing -spef_file $estimate_file
set estimated_wns [clock_wns]

# Extract the detailed routes
puts "rc_correlation: extracting $stem"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set extracted_file $scratch/$stem.extracted.spef
write_spef $extracted_file
read_spef $extracted_file
set extracted_wns [clock_wns]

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

# Compare the capacitance of routed signal nets whose pins span more than the minimum length
set estimated [spef_caps $estimate_file]
set extracted [spef_caps $extracted_file]
set compared 0
set within 0
set missing 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[$net getWire] eq "NULL"} continue
    if {[net_span $net] <= $minimum_length} continue
    set name [string map {\\ {}} [$net getName]]
    if {![dict exists $estimated $name] || ![dict exists $extracted $name]} {
        incr missing
        continue
    }
    set reference [dict get $extracted $name]
    if {$reference <= 0} continue
    incr compared
    if {abs([dict get $estimated $name] - $reference) <= $cap_tolerance * $reference} {
        incr within
    }
}
if {$compared == 0} {
    fail "no routed signal net over $minimum_length um found in both SPEF files"
}
if {$missing > 0.01 * ($compared + $missing)} {
    fail "$missing nets over $minimum_length um are missing from one SPEF file"
}
set share [expr {double($within) / $compared}]
puts [format "rc_correlation: capacitance within %.0f%% of extraction on %d of %d nets over %.0f um (%.1f%%, needed %.0f%%)" \
    [expr {100 * $cap_tolerance}] $within $compared $minimum_length [expr {100 * $share}] [expr {100 * $cap_share_needed}]]
set failures 0
if {$share < $cap_share_needed} {
    puts "rc_correlation: FAIL: capacitance estimate misses on too many nets"
    incr failures
}

# Compare each clock's WNS against its period
foreach clock [dict keys $extracted_wns] {
    set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
    set estimate [dict get $estimated_wns $clock]
    set reference [dict get $extracted_wns $clock]
    set gap [expr {abs($estimate - $reference) / $period}]
    puts [format "rc_correlation: %s WNS estimated %.1f ps, extracted %.1f ps, gap %.2f%% of %.0f ps (limit %.0f%%)" \
        $clock $estimate $reference [expr {100 * $gap}] $period [expr {100 * $wns_tolerance}]]
    if {$gap > $wns_tolerance} {
        puts "rc_correlation: FAIL: $clock estimated WNS is off"
        incr failures
    }
}
if {$failures > 0} {
    exit 1
}
puts "rc_correlation: PASS"
