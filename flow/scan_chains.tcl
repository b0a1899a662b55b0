# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 24
set port_buffer BUFx2_ASAP7_75t_L

# Read the synchronizer first stages, which never join a chain
set handle [open $out/1_synth.sync_stages]
set first_stages [split [string trim [read $handle]] "\n"]
close $handle

# Trace a clock pin back through buffers and clock gates to its port
proc clock_domain {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [$source findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "scan: no clock port reaches [[$iterm getInst] getName]"
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan flops of each clock domain
set domains {}
set skipped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master getName] in $clock_gates} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[$master getName] ni $scan_flops || $name in $first_stages || [string match *reset_sync* $name]} {
        incr skipped
        continue
    }
    lassign [centre $inst] x y
    dict lappend domains [clock_domain [$inst findITerm CLK]] [list $inst $x $y]
}
set total 0
dict for {domain flops} $domains {
    puts "scan: $domain has [llength $flops] scan flops"
    incr total [llength $flops]
}
puts "scan: $skipped registers stay off the chains (synchronizer first stages, reset synchronizers)"
if {$total < $chain_count} {
    error "scan: only $total scan flops for $chain_count chains"
}

# Lengths of a count split into equal chains
proc spread {count chains} {
    set sizes {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend sizes [expr {($chain + 1) * $count / $chains - $chain * $count / $chains}]
    }
    return $sizes
}

# Give a smaller domain chains of its own where the 5% balance still holds,
# so that a chain crosses clocks only where it must
set order [lsort -decreasing -integer -index 1 [lmap {domain flops} $domains {list $domain [llength $flops]}]]
set ideal [expr {double($total) / $chain_count}]
set own {}
foreach entry [lreverse [lrange $order 1 end]] {
    lassign $entry domain size
    set trial [dict merge $own [dict create $domain [expr {max(1, round($size / $ideal))}]]]
    set rest $total
    set rest_chains $chain_count
    set lengths {}
    dict for {name chains} $trial {
        set count [llength [dict get $domains $name]]
        lappend lengths {*}[spread $count $chains]
        incr rest -$count
        incr rest_chains -$chains
    }
    if {$rest_chains < 1} continue
    lappend lengths {*}[spread $rest $rest_chains]
    if {[tcl::mathfunc::max {*}$lengths] <= 1.05 * [tcl::mathfunc::min {*}$lengths]} {
        set own $trial
    }
}

# Number the chains: own domains first, then the shared ones cut in sequence, largest first
set pieces {}
set next_chain 0
dict for {domain chains} $own {
    set sizes {}
    foreach size [spread [llength [dict get $domains $domain]] $chains] {
        lappend sizes [list $next_chain $size]
        incr next_chain
    }
    dict set pieces $domain $sizes
    puts "scan: $domain fills $chains chains of its own"
}
set shared_total 0
foreach entry $order {
    if {![dict exists $own [lindex $entry 0]]} {
        incr shared_total [lindex $entry 1]
    }
}
set shared_chains [expr {$chain_count - $next_chain}]
set bounds {}
for {set chain 0} {$chain <= $shared_chains} {incr chain} {
    lappend bounds [expr {$chain * $shared_total / $shared_chains}]
}
set position 0
foreach entry $order {
    lassign $entry domain size
    if {[dict exists $own $domain]} continue
    set sizes {}
    for {set chain 0} {$chain < $shared_chains} {incr chain} {
        set from [expr {max($position, [lindex $bounds $chain])}]
        set to [expr {min($position + $size, [lindex $bounds [expr {$chain + 1}]])}]
        if {$to > $from} {
            lappend sizes [list [expr {$next_chain + $chain}] [expr {$to - $from}]]
        }
    }
    dict set pieces $domain $sizes
    incr position $size
}

# Split flops into compact groups of the given sizes by halving the longer side
proc bisect {flops sizes} {
    if {[llength $sizes] == 1} {
        return [list $flops]
    }
    set half [expr {[llength $sizes] / 2}]
    set count 0
    foreach size [lrange $sizes 0 [expr {$half - 1}]] {
        incr count $size
    }
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $flops]
    return [concat \
        [bisect [lrange $sorted 0 [expr {$count - 1}]] [lrange $sizes 0 [expr {$half - 1}]]] \
        [bisect [lrange $sorted $count end] [lrange $sizes $half end]]]
}

# Order a group in strips along its longer side, turning at each strip end
proc snake {flops} {
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
    set across [expr {$width >= $height ? 2 : 1}]
    set along [expr {3 - $across}]
    set origin [expr {$across == 1 ? $x0 : $y0}]

    # Strips of sqrt(3 A / n) keep the mean step short in both directions
    set strip [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $flops])))}]
    set keyed {}
    foreach flop $flops {
        set band [expr {([lindex $flop $across] - $origin) / $strip}]
        set key [expr {$band % 2 ? -[lindex $flop $along] : [lindex $flop $along]}]
        lappend keyed [list $band $key $flop]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap item $keyed {lindex $item 2}]
}

set members {}
dict for {domain sizes} $pieces {
    set groups [bisect [dict get $domains $domain] [lmap item $sizes {lindex $item 1}]]
    foreach item $sizes group $groups {
        dict lappend members [lindex $item 0] [list $domain [snake $group]]
    }
}

# Give the chains to the ports from west to east by their mean position
set placed {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set sum 0
    set count 0
    foreach piece [dict get $members $chain] {
        foreach flop [lindex $piece 1] {
            incr sum [lindex $flop 1]
            incr count
        }
    }
    lappend placed [list $chain [expr {$sum / $count}]]
}
set by_x [lmap item [lsort -integer -index 1 $placed] {lindex $item 0}]
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend ports [list $chain [$box xMin]]
}
set port_by_x [lmap item [lsort -integer -index 1 $ports] {lindex $item 0}]

# Place a new cell at a point kept inside the core
proc put_cell {inst x y} {
    set core [$::block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc port_point {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Remove a tie cell that drives nothing once the port has left it
proc remove_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0} return
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
    }
}

# Stitch each chain from its input buffer to its output buffer
set chains_report [open $out/4_place.chains w]
set order_report [open $out/4_place.chain_order w]
set lockups 0
set lengths {}
set chain_lines {}
foreach chain $by_x port $port_by_x {
    set in_name "scan_in\[$port\]"
    set out_name "scan_out\[$port\]"

    # Buffer the scan input at its pin
    set in_port [$block findBTerm $in_name]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $in_name]
        $in_port connect $net
    }
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_in_buffer_$port"]
    [$buffer findITerm A] connect $net
    set net [output_net $buffer Y]
    put_cell $buffer {*}[port_point $in_name]

    set previous ""
    set previous_domain ""
    set length 0
    set domains_seen {}
    set entry [port_point $in_name]
    foreach piece [dict get $members $chain] {
        lassign $piece domain flops

        # Enter each group at the end nearer the last stitched point
        lassign $entry x y
        set head [lindex $flops 0]
        set tail [lindex $flops end]
        if {abs([lindex $tail 1] - $x) + abs([lindex $tail 2] - $y) < abs([lindex $head 1] - $x) + abs([lindex $head 2] - $y)} {
            set flops [lreverse $flops]
        }
        set entry [lrange [lindex $flops end] 1 2]
        foreach flop $flops {
            set inst [lindex $flop 0]

            # Hold the bit for half a cycle where the chain changes clock
            if {$previous ne "" && $domain ne $previous_domain} {
                incr lockups
                set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_${port}_[llength $domains_seen]"]
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                set net [output_net $latch Q]
                put_cell $latch {*}[centre $previous]

                # Tie its supplies now and keep it as stitched, because the repair steps would resize it off the scan cell list and global_connect skips it after that
                foreach supply {VDD VSS} {
                    [$latch findITerm $supply] connect [$block findNet $supply]
                }
                $latch setDoNotTouch 1
                puts $order_report "$port latch [$latch getName] $previous_domain"
            }
            if {$domain ne $previous_domain} {
                lappend domains_seen $domain
            }
            [$inst findITerm SI] connect $net
            set net [output_net $inst QN]
            incr length
            puts $order_report "$port $length [$inst getName] $domain"
            set previous $inst
            set previous_domain $domain
        }
    }

    # Move the scan output from its tie to a buffer after the last flop
    set out_port [$block findBTerm $out_name]
    set tied [$out_port getNet]
    $out_port disconnect
    remove_tie $tied
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $net
    set out_net [odb::dbNet_create $block $out_name]
    $out_port connect $out_net
    [$buffer findITerm Y] connect $out_net
    put_cell $buffer {*}[port_point $out_name]

    set inverted [expr {$length % 2 ? "inverted" : "true"}]
    set chain_line "chain $port $length $inverted [join $domains_seen ,]"
    lappend lengths $length
    lappend chain_lines [list $port $chain_line]
}
foreach item [lsort -integer -index 0 $chain_lines] {
    puts $chains_report [lindex $item 1]
}
close $chains_report
close $order_report

# Check the balance
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan: $total flops in $chain_count chains of $shortest to $longest, $lockups lockup latches"
if {$longest > 1.05 * $shortest} {
    error "scan: chains of $shortest to $longest flops differ by more than 5%"
}
