# Scan flop swap

source [file join [file dirname [info script]] load.tcl]
read_db $out/2_1_floorplan.odb
read_timing_views

set block [ord::get_db_block]
set db [ord::get_db]

# Read the synchronizer first stages, which stay plain flops
set handle [open $out/1_synth.sync_stages]
set keep [split [string trim [read $handle]] "\n"]
close $handle
puts "scan: [llength $keep] synchronizer first stages stay off the chains"

# Replace each plain flop by its scan twin under the same name.
# Leave SE open until placement, because a 25,000-pin enable net stalls repair_design in global placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
    if {[string map {\\ {}} $name] in $keep} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    incr swapped
}
if {$kept != [llength $keep]} {
    error "scan: found $kept of [llength $keep] synchronizer first stages"
}
puts "scan: $swapped flops swapped to SDFH, $kept kept"

# Write the report and the database
set report [open $out/2_2_scan.rpt w]
puts $report "scan_flops $swapped"
puts $report "kept_flops $kept"
close $report
write_db $out/2_2_scan.odb
