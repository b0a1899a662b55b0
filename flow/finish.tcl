# Finish

source [file join [file dirname [info script]] load.tcl]
read_db $out/$::env(FINISH_INPUT).odb

set block [ord::get_db_block]

# Fill every row gap with plain fillers of each Vt flavour, since the placer fills beside a cell with its own flavour.
# Decaps placed after routing can break spacing to the wires.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement -prefix FILLER_ $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_supplies

# Count what the layout holds
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[string match FILLER* [$master getName]]} {
        dict incr counts fillers
    } elseif {[$master getName] eq $tap_cell} {
        dict incr counts taps
    } else {
        dict incr counts cells
    }
}
dict for {kind count} $counts {
    puts "finish: $count $kind"
}

# Write the database and the DEF before any extraction, which drops the router's patches
set stem $::env(FINISH_OUTPUT)
write_db $out/$stem.odb
write_def $out/$stem.def

# Write the netlist without physical-only cells
set physical [list $tap_cell {*}$fillers]
write_verilog -remove_cells $physical $out/$stem.v

# Write the abstract for the level above
write_abstract_lef -bloat_occupied_layers $out/$stem.lef

# List the LEF and GDS files that the stream needs
set handle [open $out/$stem.layout_files w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    puts $handle "lef $lef"
}
foreach lef $cell_lefs {
    set gds [string map {/lef/ /gds/ _1x_ _} [file rootname $lef]].gds
    if {![file exists $gds]} {
        error "finish: no GDS $gds beside $lef"
    }
    puts $handle "gds $gds"
}
foreach master $macro_masters {
    puts $handle "black_box $master"
}
close $handle

# Copy the constraints that the views were timed with
foreach mode {func shift} {
    file copy -force $::env(SDC_[string toupper $mode]) $out/$stem.$mode.sdc
}

set report [open $out/$stem.rpt w]
dict for {kind count} $counts {
    puts $report "$kind $count"
}
close $report
