# Clock tree slew at TT

source [file join [file dirname [info script]] .. flow load.tcl]
suppress_message STA 1111
set stem [expr {[info exists ::env(CLOCK_SLEW_STEM)] ? $::env(CLOCK_SLEW_STEM) : "9_eco"}]
foreach file [list $out/$stem.odb $out/$stem.TT.spef] {
    if {![file exists $file]} {
        puts "clock_slew: FAIL: no $file"
        exit 1
    }
}
read_db $out/$stem.odb
set block [ord::get_db_block]

# Load the typical corner alone, with the layout's own extraction
define_corners typical
foreach lib [concat $libs_TT $macro_libs] {
    read_liberty $lib
}
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $out/$stem.TT.spef

# Read every input pin of every clock net, tree buffers and gates as well as register and macro clock pins.
# The kit's clock pin slew limit at TT is 60 ps, and the tree's own pins are held to it too.
set limit 60.0
set worst 0.0
set worst_pin ""
set pins 0
set over_nets 0
set over_tree 0
set over_clock 0
set report [open $out/$stem.clock_slew w]
puts $report [format "%-70s %-28s %8s" pin cell slew_ps]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set net_over 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set inst [$iterm getInst]
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set slew [get_property [get_pins $name] slew_max]
        incr pins
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew <= $limit} continue
        set net_over 1
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            incr over_clock
        } else {
            incr over_tree
        }
        puts $report [format "%-70s %-28s %8.1f" $name [$master getName] $slew]
    }
    incr over_nets $net_over
}
close $report

# Judge the whole tree
if {$pins == 0} {
    puts "clock_slew: FAIL: no clock net pin read on $stem"
    exit 1
}
puts [format "clock_slew: %s, %d clock net pins read at TT, worst %.1f ps at %s" $stem $pins $worst $worst_pin]
puts [format "clock_slew: %d pins over %.0f ps on %d nets, %d of them register, gate or macro clock pins and %d tree buffer inputs; list in %s" \
    [expr {$over_clock + $over_tree}] $limit $over_nets $over_clock $over_tree $out/$stem.clock_slew]
if {$over_clock + $over_tree > 0} {
    puts "clock_slew: FAIL"
    exit 1
}
puts "clock_slew: PASS"
