# Scan order by clock branch

# Read a chain report and its order list into a dict of chains, each with its line and its pieces.
# A piece is {domain flops latch}, where latch is the lockup latch that follows it or empty.
proc read_scan_chains {stem} {
    global out
    set chains {}
    set handle [open $out/$stem.chains]
    foreach line [split [read $handle] "\n"] {
        if {$line eq ""} continue
        if {![regexp {^chain (\d+) (\d+) (inverted|true) (\S+)$} $line -> port length polarity domains]} {
            error "scan_order: cannot read \"$line\" in $out/$stem.chains"
        }
        dict set chains $port [dict create length $length polarity $polarity domains $domains pieces {}]
    }
    close $handle

    set handle [open $out/$stem.chain_order]
    set pieces {}
    set flops {}
    set last_port ""
    set last_domain ""
    set last_position 0
    foreach line [split [read $handle] "\n"] {
        if {$line eq ""} continue
        if {![regexp {^(\d+) (\S+) (\S+) (\S+)$} $line -> port position name domain]} {
            error "scan_order: cannot read \"$line\" in $out/$stem.chain_order"
        }
        if {![dict exists $chains $port]} {
            error "scan_order: $out/$stem.chain_order names chain $port, which $stem.chains does not list"
        }

        # Close the last chain's final piece on a new port
        if {$port ne $last_port} {
            if {$last_port ne ""} {
                dict lappend pieces $last_port [list $last_domain $flops ""]
            }
            if {[dict exists $pieces $port]} {
                error "scan_order: chain $port is not listed in one block in $out/$stem.chain_order"
            }
            set flops {}
            set last_port $port
            set last_domain $domain
            set last_position 0
        }
        if {$position eq "latch"} {
            if {[llength $flops] == 0 || $domain ne $last_domain} {
                error "scan_order: lockup latch $name in chain $port does not follow a piece of $domain"
            }
            dict lappend pieces $port [list $domain $flops $name]
            set flops {}
            set last_domain ""
            continue
        }
        if {$position != $last_position + 1} {
            error "scan_order: chain $port lists position $position after $last_position"
        }
        if {$last_domain ne "" && $domain ne $last_domain} {
            error "scan_order: chain $port changes from $last_domain to $domain without a lockup latch"
        }
        set last_position $position
        set last_domain $domain
        lappend flops $name
    }
    if {$last_port ne ""} {
        dict lappend pieces $last_port [list $last_domain $flops ""]
    }
    close $handle

    # Check each chain's length and domains against its report line
    dict for {port chain} $chains {
        if {![dict exists $pieces $port]} {
            error "scan_order: chain $port has no flops in $out/$stem.chain_order"
        }
        set count 0
        set domains {}
        foreach piece [dict get $pieces $port] {
            incr count [llength [lindex $piece 1]]
            lappend domains [lindex $piece 0]
        }
        if {$count != [dict get $chain length] || [join $domains ,] ne [dict get $chain domains]} {
            error "scan_order: chain $port lists $count flops in [join $domains ,], its report line [dict get $chain length] in [dict get $chain domains]"
        }
        dict set chains $port pieces [dict get $pieces $port]
    }
    return $chains
}

# Follow a net back through buffers to the pin or port that drives it: {inst pin} or {port name}
proc scan_driver {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return [list [$inst getName] [[$driver getMTerm] getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

proc scan_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "scan_order: no instance $name"
    }
    return $inst
}

proc scan_label {driver} {
    if {[llength $driver] != 2} {
        return "nothing"
    }
    lassign $driver source pin
    return [expr {$source eq "port" ? "port $pin" : "$source/$pin"}]
}

# Check in the database that every element of every chain is driven by the one before it
proc check_scan_chains {chains} {
    set block [ord::get_db_block]
    dict for {port chain} $chains {
        set previous [list port "scan_in\[$port\]"]
        set count 0
        foreach piece [dict get $chain pieces] {
            lassign $piece domain flops latch
            foreach name $flops {
                set pin [[scan_inst $name] findITerm SI]
                if {$pin eq "NULL"} {
                    error "scan_order: $name in chain $port has no SI pin"
                }
                set driver [scan_driver [$pin getNet]]
                if {$driver ne $previous} {
                    error "scan_order: $name/SI in chain $port is driven by [scan_label $driver], not by [scan_label $previous]"
                }
                set previous [list $name QN]
                incr count
            }
            if {$latch ne ""} {
                set driver [scan_driver [[[scan_inst $latch] findITerm D] getNet]]
                if {$driver ne $previous} {
                    error "scan_order: lockup latch $latch/D in chain $port is driven by [scan_label $driver], not by [scan_label $previous]"
                }
                set previous [list $latch Q]
            }
        }

        # Check the scan output back to the last flop
        set bterm [$block findBTerm "scan_out\[$port\]"]
        if {$bterm eq "NULL"} {
            error "scan_order: no port scan_out\[$port\]"
        }
        set driver [scan_driver [$bterm getNet]]
        if {$driver ne $previous} {
            error "scan_order: chain $port does not reach scan_out\[$port\], which is driven by [scan_label $driver], not by [scan_label $previous]"
        }
        if {$count != [dict get $chain length]} {
            error "scan_order: chain $port holds $count flops, not [dict get $chain length]"
        }
    }
}

proc scan_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a group's flops by nearest neighbour from a point, keeping a given flop, if any, for the end.
# Each flop is {name x y net arrival}.
proc scan_nearest_path {flops x y {last ""}} {
    set rest {}
    set tail {}
    foreach flop $flops {
        if {[lindex $flop 0] eq $last} {
            set tail [list $flop]
        } else {
            lappend rest $flop
        }
    }
    set path {}
    while {[llength $rest] > 0} {
        set best 0
        set best_distance ""
        set index 0
        foreach flop $rest {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $rest $best]
        set rest [lreplace $rest $best $best]
        lappend path $flop
        lassign $flop name x y
    }
    return [concat $path $tail]
}

# Improve a path by reversing stretches of it (2-opt) between fixed outside points.
# The path is a list of {x y}; in and out may be empty.
proc scan_untangle {points in out} {
    set count [llength $points]
    for {set pass 0} {$pass < 50} {incr pass} {
        set better 0
        for {set i 0} {$i < $count - 1} {incr i} {
            set before [expr {$i == 0 ? $in : [lindex $points [expr {$i - 1}]]}]
            lassign [lindex $points $i] xi yi
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set after [expr {$j == $count - 1 ? $out : [lindex $points [expr {$j + 1}]]}]
                lassign [lindex $points $j] xj yj
                set old 0
                set new 0
                if {$before ne ""} {
                    lassign $before xb yb
                    set old [expr {abs($xi - $xb) + abs($yi - $yb)}]
                    set new [expr {abs($xj - $xb) + abs($yj - $yb)}]
                }
                if {$after ne ""} {
                    lassign $after xa ya
                    incr old [expr {abs($xj - $xa) + abs($yj - $ya)}]
                    incr new [expr {abs($xi - $xa) + abs($yi - $ya)}]
                }
                if {$new < $old} {
                    set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
                    lassign [lindex $points $i] xi yi
                    set better 1
                }
            }
        }
        if {!$better} break
    }
    return $points
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Cost of capturing at arrival b after launching at arrival a, in database units
proc scan_late {a b weight} {
    if {$a eq "" || $b eq ""} {
        return 0
    }
    return [expr {$weight * max(0.0, $b - $a)}]
}

# Order one piece. Its flops on one clock net stay together as a block, the blocks are visited
# by nearest neighbour from the entry point and then improved by reversing runs of blocks and
# runs of flops in a block, and the piece still ends at the flop that ended it. Each hop from
# one block to another costs its length plus weight (database units per ps) times the amount by
# which the capturing block's clock arrives after the launching block's.
proc scan_order_piece {flops x y weight} {
    set exit [lindex $flops end]
    set groups {}
    foreach flop $flops {
        dict lappend groups [lindex $flop 3] $flop
    }
    set arrivals {}
    dict for {net group} $groups {
        set times [lmap flop $group {lindex $flop 4}]
        dict set arrivals $net [expr {[lindex $times 0] eq "" ? "" : [tcl::mathop::+ {*}$times] / double([llength $times])}]
    }
    set exit_net [lindex $exit 3]
    set exit_group [dict get $groups $exit_net]
    dict unset groups $exit_net

    # Visit the blocks by nearest neighbour
    set entry [list $x $y]
    set blocks {}
    set arrival ""
    while {[dict size $groups] > 0} {
        set choice ""
        dict for {net group} $groups {
            set late [scan_late $arrival [dict get $arrivals $net] $weight]
            foreach flop $group {
                set cost [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y) + $late}]
                if {$choice eq "" || $cost < [lindex $choice 1]} {
                    set choice [list $net $cost]
                }
            }
        }
        set net [lindex $choice 0]
        set path [scan_nearest_path [dict get $groups $net] $x $y]
        dict unset groups $net
        lappend blocks [list $net $path]
        lassign [lindex $path end] name x y
        set arrival [dict get $arrivals $net]
    }
    set last_block [list $exit_net [scan_nearest_path $exit_group $x $y [lindex $exit 0]]]

    # Reverse runs of blocks where that shortens the hops between them, the lateness included
    set count [llength $blocks]
    set exit_point [lrange [lindex $last_block 1 0] 1 2]
    set exit_arrival [dict get $arrivals $exit_net]
    for {set pass 0} {$pass < 20 && $count > 0} {incr pass} {
        set better 0
        for {set i 0} {$i < $count} {incr i} {
            set first_i [lrange [lindex $blocks $i 1 0] 1 2]
            set last_i [lrange [lindex $blocks $i 1 end] 1 2]
            set arrival_i [dict get $arrivals [lindex $blocks $i 0]]
            if {$i == 0} {
                set before $entry
                set arrival_before ""
            } else {
                set before [lrange [lindex $blocks [expr {$i - 1}] 1 end] 1 2]
                set arrival_before [dict get $arrivals [lindex $blocks [expr {$i - 1}] 0]]
            }
            set turned 0.0
            for {set j $i} {$j < $count} {incr j} {
                set first_j [lrange [lindex $blocks $j 1 0] 1 2]
                set last_j [lrange [lindex $blocks $j 1 end] 1 2]
                set arrival_j [dict get $arrivals [lindex $blocks $j 0]]
                if {$j > $i} {
                    set arrival_k [dict get $arrivals [lindex $blocks [expr {$j - 1}] 0]]
                    set turned [expr {$turned + [scan_late $arrival_j $arrival_k $weight] - [scan_late $arrival_k $arrival_j $weight]}]
                }
                if {$j == $count - 1} {
                    set after $exit_point
                    set arrival_after $exit_arrival
                } else {
                    set after [lrange [lindex $blocks [expr {$j + 1}] 1 0] 1 2]
                    set arrival_after [dict get $arrivals [lindex $blocks [expr {$j + 1}] 0]]
                }
                set old [expr {[scan_distance $before $first_i] + [scan_late $arrival_before $arrival_i $weight]
                    + [scan_distance $last_j $after] + [scan_late $arrival_j $arrival_after $weight]}]
                set new [expr {[scan_distance $before $last_j] + [scan_late $arrival_before $arrival_j $weight]
                    + [scan_distance $first_i $after] + [scan_late $arrival_i $arrival_after $weight] + $turned}]
                if {$new < $old - 0.5} {
                    set run {}
                    foreach block [lreverse [lrange $blocks $i $j]] {
                        lappend run [list [lindex $block 0] [lreverse [lindex $block 1]]]
                    }
                    set blocks [lreplace $blocks $i $j {*}$run]
                    set better 1
                    break
                }
            }
        }
        if {!$better} break
    }

    # Reverse runs of flops inside each block between its neighbours
    lappend blocks $last_block
    set order {}
    set before $entry
    set count [llength $blocks]
    for {set index 0} {$index < $count} {incr index} {
        set path [lindex $blocks $index 1]
        if {$index == $count - 1} {
            set fixed [lindex $path end]
            set path [lrange $path 0 end-1]
            set after [lrange $fixed 1 2]
        } else {
            set after [lrange [lindex $blocks [expr {$index + 1}] 1 0] 1 2]
        }
        set points {}
        set lookup {}
        foreach flop $path {
            set point [lrange $flop 1 2]
            dict lappend lookup $point $flop
            lappend points $point
        }
        set path {}
        foreach point [scan_untangle $points $before $after] {
            set same [dict get $lookup $point]
            lappend path [lindex $same 0]
            dict set lookup $point [lrange $same 1 end]
        }
        if {$index == $count - 1} {
            lappend path $fixed
        } else {
            lset blocks $index 1 $path
        }
        lappend order {*}$path
        set before [lrange [lindex $path end] 1 2]
    }
    return $order
}

# Hop figures of a chain set: {hops, hops between clock nets, summed hop length in um}
proc scan_hop_figures {chains} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set hops 0
    set changes 0
    set length 0
    dict for {port chain} $chains {
        foreach piece [dict get $chain pieces] {
            set previous ""
            foreach name [lindex $piece 1] {
                set inst [scan_inst $name]
                lassign [scan_point $inst] x y
                set net [[$inst findITerm CLK] getNet]
                if {$previous ne ""} {
                    lassign $previous last_x last_y last_net
                    incr hops
                    if {$net ne $last_net} {
                        incr changes
                    }
                    incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
                }
                set previous [list $x $y $net]
            }
        }
    }
    return [list $hops $changes [expr {double($length) / $units}]]
}

# Remove buffers left driving nothing once the scan inputs have moved off their nets
proc scan_remove_idle {names} {
    set block [ord::get_db_block]
    set removed 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        for {set depth 0} {$depth < 16} {incr depth} {
            if {[llength [$net getBTerms]] > 0} break
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads > 0} break
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} break
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            if {$input eq "NULL"} break
            set net $input
        }
    }
    return $removed
}

# Re-stitch the scan inputs of every chain on the built clock tree.
# Each piece keeps its flops, its entry and its last flop, so lengths, polarity, lockup latches
# and the scan output paths stay as stitched. A hop into a later clock costs weight um per ps of
# lateness, judged on clock pin arrivals that need propagated clocks; a weight of 0 orders by distance alone.
proc order_scan_chains {from to {weight 2.0}} {
    global out
    set block [ord::get_db_block]
    set late_weight [expr {$weight * [$block getDbUnitsPerMicron]}]

    # Read and check the chains as stitched
    set chains [read_scan_chains $from]
    check_scan_chains $chains
    puts "scan_order: [dict size $chains] chains of $from match the database"

    # Read the clock pin arrivals
    set arrivals {}
    if {$weight > 0} {
        foreach pin [all_registers -clock_pins] {
            set iterm [sta::sta_to_db_pin $pin]
            set time [get_property $pin arrival_min_rise]
            if {$time ne ""} {
                dict set arrivals [[$iterm getInst] getName] $time
            }
        }
        set spread [lsort -real -unique [dict values $arrivals]]
        if {[llength $spread] < 2} {
            error "scan_order: every clock pin arrives at the same time, so the clocks are not propagated"
        }
    }

    # Order every piece
    set ordered $chains
    set before [scan_hop_figures $chains]
    dict for {port chain} $chains {
        set pieces {}
        foreach piece [dict get $chain pieces] {
            lassign $piece domain names latch
            set flops {}
            foreach name $names {
                set inst [scan_inst $name]
                set time ""
                if {$weight > 0} {
                    if {![dict exists $arrivals $name]} {
                        error "scan_order: $name/CLK has no clock arrival"
                    }
                    set time [dict get $arrivals $name]
                }
                lappend flops [list $name {*}[scan_point $inst] [[$inst findITerm CLK] getNet] $time]
            }

            # Enter at the cell that drives the first scan input now
            set source [[[scan_inst [lindex $names 0]] findITerm SI] getNet]
            set driver [$source getFirstOutput]
            if {$driver eq "NULL"} {
                lassign [scan_point [scan_inst [lindex $names 0]]] x y
            } else {
                lassign [scan_point [$driver getInst]] x y
            }
            set order [scan_order_piece $flops $x $y $late_weight]
            if {[lsort [lmap flop $order {lindex $flop 0}]] ne [lsort $names] || [lindex $order end 0] ne [lindex $names end]} {
                error "scan_order: chain $port lost or moved flops of its $domain piece"
            }
            lappend pieces [list $domain [lmap flop $order {lindex $flop 0}] $latch $source]
        }
        dict set ordered $port pieces $pieces
    }

    # Connect each scan input to the flop now before it
    set idle {}
    set moved 0
    dict for {port chain} $ordered {
        foreach piece [dict get $chain pieces] {
            lassign $piece domain names latch source
            foreach name $names {
                set inst [scan_inst $name]
                set pin [$inst findITerm SI]
                set net [$pin getNet]
                if {$net ne $source} {
                    $pin disconnect
                    $pin connect $source
                    lappend idle [$net getName]
                    incr moved
                }
                set source [[$inst findITerm QN] getNet]
                if {$source eq "NULL"} {
                    error "scan_order: $name/QN has no net"
                }
            }
        }
        set pieces {}
        foreach piece [dict get $chain pieces] {
            lappend pieces [lrange $piece 0 2]
        }
        dict set ordered $port pieces $pieces
    }
    set removed [scan_remove_idle [lsort -unique $idle]]

    # Check the new chains in the database before writing them
    check_scan_chains $ordered
    dict for {port chain} $ordered {
        set old [lsort [concat {*}[lmap piece [dict get $chains $port pieces] {lindex $piece 1}]]]
        set new [lsort [concat {*}[lmap piece [dict get $chain pieces] {lindex $piece 1}]]]
        if {$old ne $new} {
            error "scan_order: chain $port changed its flops"
        }
    }

    # Write the report and the order list
    set chains_report [open $out/$to.chains w]
    set order_report [open $out/$to.chain_order w]
    foreach port [lsort -integer [dict keys $ordered]] {
        set chain [dict get $ordered $port]
        puts $chains_report "chain $port [dict get $chain length] [dict get $chain polarity] [dict get $chain domains]"
        set position 0
        foreach piece [dict get $chain pieces] {
            lassign $piece domain names latch
            foreach name $names {
                incr position
                puts $order_report "$port $position $name $domain"
            }
            if {$latch ne ""} {
                puts $order_report "$port latch $latch $domain"
            }
        }
    }
    close $chains_report
    close $order_report

    set after [scan_hop_figures $ordered]
    puts [format "scan_order: %d scan inputs moved, %d idle buffers removed" $moved $removed]
    puts [format "scan_order: %d of %d hops change clock net, %.0f um of hops, as stitched %d and %.0f um" \
        [lindex $after 1] [lindex $after 0] [lindex $after 2] [lindex $before 1] [lindex $before 2]]
    puts "scan_order: chains in $out/$to.chains and $out/$to.chain_order"
    return [list $before $after]
}
