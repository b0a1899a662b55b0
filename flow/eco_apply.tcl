# The commands of an ECO change list, applied to a fresh load of the round's layout without routing, so that it can be timed and repaired.
# A net that a command touches gets the placement estimate, with est::set_parasitics_src placement set before the list is read;
# every other net keeps its extraction. The replay (flow/eco.tcl) has commands of the same names that also track its routing.
# Each command notes the nets that it touches, and estimate_touched gives them their estimate.

set eco_touched {}
proc touch_net {name} {
    dict set ::eco_touched $name 1
}
proc touch_inst_nets {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            touch_net [$net getName]
        }
    }
}

proc eco_net {name {type SIGNAL} {rule ""}} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists already"
    }
    $net setSigType $type
    touch_net $name
    if {$rule ne ""} {
        set ndr [[ord::get_db_block] findNonDefaultRule $rule]
        if {$ndr eq "NULL"} {
            error "eco: no routing rule $rule for net $name"
        }
        $net setNonDefaultRule $ndr
    }
}
proc eco_net_delete {name} {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
        error "eco: no net $name to delete"
    }
    sta::delete_net [get_nets $name]
}
proc eco_add {name master_name x y orient} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    touch_inst_nets $inst
}
proc eco_swap {name master_name same_pins} {
    set inst [find_inst $name]
    if {![$inst swapMaster [[ord::get_db] findMaster $master_name]]} {
        error "eco: $name cannot take $master_name"
    }
    if {!$same_pins} {
        touch_inst_nets $inst
    }
}
proc eco_move {name x y orient} {
    set inst [find_inst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    touch_inst_nets $inst
}
proc eco_connect {name pin net_name} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $name/$pin"
    }
    set sta_pin [get_pins $name/$pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch_net [$old getName]
        disconnect_pin [get_nets [$old getName]] $sta_pin
    }
    if {$net_name ne ""} {
        connect_pin [get_nets $net_name] $sta_pin
        touch_net $net_name
    }
}

# Note the nets of every cell that is new, moved or rewired against the snapshot prefix, as a repair in the session leaves them
proc touch_changed {prefix} {
    upvar #0 ${prefix}_masters masters ${prefix}_places places ${prefix}_pin_nets pin_nets
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set changed [expr {![dict exists $masters $name] || [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]}]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set key $name/[[$iterm getMTerm] getName]
            set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
            if {![dict exists $pin_nets $key] || [dict get $pin_nets $key] ne $net_name} {
                set changed 1
                if {[dict exists $pin_nets $key] && [dict get $pin_nets $key] ne ""} {
                    touch_net [dict get $pin_nets $key]
                }
            }
        }
        if {$changed} {
            touch_inst_nets $inst
        }
    }
}

# Give every touched net that still exists the placement estimate, clock nets included.
# A net that a command creates or rewires has no parasitics until a repair command estimates it, so a session that only applies a list
# times it with no wire: in r12's fifth ECO, a check that only applied the list timed the data nets that the plan split with no wire
# and read hold -9.7 ps at FF at u_staging.g_bank[3].write_data[125] (before any allowance), which read +62.4 ps once they were estimated.
# A repair estimates the data nets that it finds changed but never the clock nets (clknet_eco_0 kept 0 fF of wire through repair_design
# and repair_hold, and took 1.96 fF from est::estimate_parasitic_net), which is why the plan times hold behind them with an allowance.
# est::estimate_parasitic_net crashes in a session where no repair has run yet, so the caller runs repair_design first.
proc estimate_touched {} {
    set count 0
    dict for {name unused} $::eco_touched {
        set net [get_nets -quiet $name]
        if {$net eq ""} continue
        est::estimate_parasitic_net $net
        incr count
    }
    puts "eco: $count touched nets estimated"
}
