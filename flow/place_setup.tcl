# Placement set-up

# Clock each clock gate early by the lead that r12's tree gave it at the slow corner: mean late register clock arrival minus early gate clock arrival, over all gates
proc clock_gates_early {} {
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
}

# Connect supplies, also of cells held dont_touch, which global_connect skips, then check them
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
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
}
