# Common stage set-up

source $::env(TECH_DIR)/cells.tcl
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# Silence the kit's known Liberty warning on output-pin timing groups
suppress_message STA 1212

# Read the technology, cell and macro LEFs
proc read_technology {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

# Load slow and fast views, macros with their typical view at both
proc read_timing_views {} {
    global libs_SS libs_FF macro_libs
    define_corners slow fast
    foreach lib [concat $libs_SS $macro_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $libs_FF $macro_libs] {
        read_liberty -corner fast $lib
    }
}

# Read an SDC and stop on any pattern in it that matches nothing
proc read_constraints {file} {
    set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $commands {
        rename ::$command ::unchecked_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set options {}
            set patterns {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in {-filter -of_objects}} {
                    lappend options $word [lindex $args [incr index]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {"-quiet" ni $options && "-of_objects" ni $options} {
                foreach pattern $patterns {
                    if {[llength [unchecked_COMMAND {*}$options $pattern]] == 0} {
                        error "constraints: COMMAND $pattern matches nothing"
                    }
                }
            }
            return [unchecked_COMMAND {*}$args]
        }]
    }
    set failed [catch {uplevel #0 [list source $file]} message]
    foreach command $commands {
        rename ::$command {}
        rename ::unchecked_$command ::$command
    }
    if {$failed} {
        error "constraints: $file: $message"
    }
    puts "constraints: read $file"
}

# Fail on an endpoint that no constraint reaches, or a register without a clock
proc check_constrained {} {
    set problems [sta::check_timing_cmd 0 0 0 1 1 0 0]
    foreach problem $problems {
        puts "constraints: [lindex $problem 0]"
        foreach object [lrange $problem 1 20] {
            puts "  $object"
        }
    }
    if {[llength $problems] > 0} {
        error "constraints: unconstrained endpoints or unclocked registers"
    }
    puts "constraints: every endpoint is constrained"
}

# Set the wire estimate and the cell restrictions
proc set_estimates {} {
    global dont_use hold_cells
    source $::env(TECH_DIR)/rc.tcl
    set_dont_use [concat $dont_use $hold_cells]
}

# Fail on a supply pin off its net
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                incr open
            }
        }
    }
    if {$open > 0} {
        error "supplies: $open supply pins are not connected"
    }
    puts "supplies: every supply pin is connected"
}

# Return cells, taps and macros over the core, in percent
proc utilization {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}
