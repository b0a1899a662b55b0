# Placement

source [file join [file dirname [info script]] load.tcl]
read_db $out/3_pdn.odb
read_timing_views
read_constraints $::env(SDC_FUNC)
set_estimates

# Clock each clock gate as early as the tree will, so that placement times the enable checks as the tree stage does.
# The lead is r12's tree at the slow corner: mean late register clock arrival minus early gate clock arrival, over all gates.
set gate_clock_lead {clk_core 143 clk_rrb 205}
set gates [get_cells -filter "ref_name =~ ICGx*" *]
set gate_pins {}
foreach gate $gates {
    set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    set clock [get_full_name [lindex [get_property $clock_pin clocks] 0]]
    dict lappend gate_pins $clock $clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
}

# Hold the gated clocks at zero, because a pin latency carries on through the gate to its registers.
# Set every latency after the clocks are looked up, since each change times the design again for the next look-up.
dict for {clock pins} $gate_pins {
    set_clock_latency -clock $clock [expr {-[dict get $gate_clock_lead $clock]}] [dict keys $pins]
    set_clock_latency -clock $clock 0 [dict values $pins]
}
puts "place: [llength $gates] clock gates clocked early, by $gate_clock_lead ps per clock"

# Place globally, timing-driven at the core period, with the shift enable left open until the chains are stitched, because its 25,000 loads stalled every repair pass.
# Its rebuffering passes are what build the synthesized fanout chains into trees: without them the core reset reached 1.9 ns, and repair after legalization made no progress in 25 minutes.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Stitch the scan chains on the global positions
source [file join [file dirname [info script]] scan_chains.tcl]

# Drive the shift enable through one buffer per bin of at most 32 scan flops
set block [ord::get_db_block]
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set bins {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" [list $x $y [$inst findITerm SE]]
}
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable
}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffers 0
dict for {key members} $bins {
    set members [lsort -integer -index 0 $members]
    for {set first 0} {$first < [llength $members]} {incr first 32} {
        set group [lrange $members $first [expr {$first + 31}]]
        set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_$buffers"]
        set net [odb::dbNet_create $block "scan_enable_$buffers"]
        [$buffer findITerm A] connect $enable
        [$buffer findITerm Y] connect $net
        set x_sum 0
        set y_sum 0
        foreach member $group {
            lassign $member x y iterm
            $iterm connect $net
            incr x_sum $x
            incr y_sum $y
        }
        $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr buffers
    }
}
puts "scan: shift enable drives $buffers buffers"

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

# Connect supplies, also of cells held dont_touch, which global_connect skips
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}
check_supplies
detailed_placement

optimize_mirroring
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
