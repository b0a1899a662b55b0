# Global placement

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] place_setup.tcl]
read_db $out/3_pdn.odb
read_timing_views
read_constraints $::env(SDC_FUNC)
set_estimates

# Clock the clock gates as early as the tree will, so that placement times their enable checks as the tree stage does
clock_gates_early

# Place globally, timing-driven at the core period, with the shift enable left open until the chains are stitched, because its 25,000 loads stalled every repair pass.
# Its rebuffering passes are what build the synthesized fanout chains into trees: without them the core reset reached 1.9 ns, and repair after legalization made no progress in 25 minutes.
# Continuous integration places without timing weights (GLOBAL_TIMING_DRIVEN=0) to save time.
if {$::env(GLOBAL_TIMING_DRIVEN)} {
    global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
} else {
    global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
}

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

# Connect supplies before the check, so that an unconnected supply stops the run here
connect_supplies
check_constrained
write_db $out/4_1_global.odb
