# =============================================================================
# report_clocks.tcl : clock insertion delay, skew and slew of one mode
# =============================================================================

# One corner a session, since a session with several corners loaded mixes
# their clock latencies

read_db $::env(CRW_ODB)
foreach lib $::env(CRW_LIBS) {
    read_liberty $lib
}
read_spef $::env(CRW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CRW_SDC)

set mode   $::env(CRW_MODE)
set corner $::env(CRW_CORNER)

# Register clock pins, the sinks of each tree
set sinks [dict create]
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    dict set sinks [get_full_name $pin] 1
}

# Clock nets of the tree and their worst transition by clock, at a sink and
# anywhere in the tree
set block [ord::get_db_block]
set worst_slew [dict create]
set worst_pin  [dict create]
set sink_slew  [dict create]
set sink_pin   [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $sta_net] {
        set clocks [get_property $pin clocks]
        if {$clocks eq ""} {
            continue
        }
        set slew [get_property $pin slew_max]
        set pin_name [get_full_name $pin]
        foreach clock $clocks {
            set name [get_name $clock]
            if {![dict exists $worst_slew $name] || $slew > [dict get $worst_slew $name]} {
                dict set worst_slew $name $slew
                dict set worst_pin  $name $pin_name
            }
            if {![dict exists $sinks $pin_name]} {
                continue
            }
            if {![dict exists $sink_slew $name] || $slew > [dict get $sink_slew $name]} {
                dict set sink_slew $name $slew
                dict set sink_pin  $name $pin_name
            }
        }
    }
}

# Insertion delay at the register clock pins
foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    foreach pin [get_pins -quiet [all_registers -clock $name -clock_pins]] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && abs($arrival) < 1e10} {
            lappend latencies $arrival
        }
    }
    if {[llength $latencies] == 0} {
        puts "FAIL clocks: no register clock pin of $name has an arrival"
        exit 1
    }
    set latencies [lsort -real $latencies]
    set minimum [lindex $latencies 0]
    set maximum [lindex $latencies end]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    if {![dict exists $sink_slew $name]} {
        puts "FAIL clocks: no clock net of $name reaches a register"
        exit 1
    }
    puts [format "CLOCK %-8s mode %-5s corner %s  registers %5d  insertion min %6.1f mean %6.1f max %6.1f ps  spread %5.1f ps" \
        $name $mode $corner [llength $latencies] $minimum $mean $maximum [expr {$maximum - $minimum}]]
    puts [format "SLEW  %-8s mode %-5s corner %s  worst at a register %5.1f ps (%s)  in the tree %5.1f ps (%s)" \
        $name $mode $corner [dict get $sink_slew $name] [dict get $sink_pin $name] \
        [dict get $worst_slew $name] [dict get $worst_pin $name]]
}

# Skew as the timer reports it, between launching and capturing registers
report_clock_skew -setup
report_clock_skew -hold
