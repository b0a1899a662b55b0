# Density-scaled wire estimate

set ::rc_density_dir [file dirname [file normalize [info script]]]

# Write the grid lines, then the capacity and usage of every gcell on each signal layer
proc write_gcell_usage {file} {
    set grid [[ord::get_db_block] getGCellGrid]
    if {$grid eq "NULL"} {
        error "rc_density: no gcell grid, run global_route first"
    }
    set handle [open $file w]
    puts $handle "x [$grid getGridX]"
    puts $handle "y [$grid getGridY]"
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    foreach name {M2 M3 M4 M5 M6 M7} {
        set layer [[ord::get_db_tech] findLayer $name]
        for {set x 0} {$x < $columns} {incr x} {
            set line {}
            for {set y 0} {$y < $rows} {incr y} {
                lappend line [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]
            }
            puts $handle "$name $x $line"
        }
    }
    close $handle
}

# Estimate from the global routes by the layer values alone and read the result back, for a session that has not routed.
# The gcell usage of a database read from disk is partial (5.9 of 8.3 million tracks in r11), which would scale every net far too low.
proc layer_estimate {stem} {
    file delete -force $stem.layer.spef
    estimate_parasitics -global_routing -spef_file $stem.layer.spef
    if {![file exists $stem.layer.spef] && [file exists ${stem}.layer_slow.spef]} {
        file rename -force ${stem}.layer_slow.spef $stem.layer.spef
        file delete -force ${stem}.layer_fast.spef
    }
    estimate_parasitics -placement
    read_spef $stem.layer.spef
}

# Estimate from the global routes, scale each net's capacitance by the usage along its guides, and read the result back.
# Call it only in the session that ran global_route, whose usage is complete.
# The layer-only SPEF is kept beside it, so both can be compared with extraction.
proc density_estimate {stem} {
    set script $::rc_density_dir/rc_density.py
    set table [file normalize $::rc_density_dir/../flow/layer_rc.tcl]
    foreach file [list $script $table] {
        if {![file exists $file]} {
            error "rc_density: no $file"
        }
    }
    file delete -force $stem.layer.spef $stem.density.spef $stem.usage $stem.guide
    estimate_parasitics -global_routing -spef_file $stem.layer.spef

    # Take the slow corner's file where several corners are loaded, since the layer values are the same at every corner
    if {![file exists $stem.layer.spef] && [file exists ${stem}.layer_slow.spef]} {
        file rename -force ${stem}.layer_slow.spef $stem.layer.spef
        file delete -force ${stem}.layer_fast.spef
    }
    write_gcell_usage $stem.usage
    write_guides $stem.guide
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    puts [exec $python $script apply --rc $::env(TECH_DIR)/rc.tcl --usage $stem.usage --guides $stem.guide \
        --estimate $stem.layer.spef --coefficients $table --output $stem.density.spef 2>@1]
    if {![file exists $stem.density.spef]} {
        error "rc_density: no $stem.density.spef written"
    }

    # Switch the live estimate to placement before reading the file back, so that a later repair estimates the nets it changes by Steiner trees instead of routing them again at every change
    estimate_parasitics -placement
    read_spef $stem.density.spef
}

# Set each layer's capacitance to the density model's value at the usage that nets meet on average in a usage file,
# for a repair that estimates the nets it changes on their global routes; source the kit's rc.tcl to go back
proc routed_layer_rc {usage} {
    set script $::rc_density_dir/rc_density.py
    set table [file normalize $::rc_density_dir/../flow/layer_rc.tcl]
    set output [file rootname $usage].layer_rc.tcl
    file delete -force $output
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    puts [exec $python $script layers --rc $::env(TECH_DIR)/rc.tcl --usage $usage --coefficients $table --output $output 2>@1]
    if {![file exists $output]} {
        error "rc_density: no $output written"
    }
    source $output
}
