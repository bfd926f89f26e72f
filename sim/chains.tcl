# =============================================================================
# chains.tcl : trace every scan chain of a database
# =============================================================================

read_db $::env(CRW_ODB)

set block      [ord::get_db_block]
set chains     $::env(CRW_SCAN_CHAINS)
set max_length $::env(CRW_SCAN_MAX_LENGTH)
set faults     0

proc fault {text} {
    global faults
    incr faults
    puts "FAIL $text"
}

# -----------------------------------------------------------------------------
# Cell kinds
# -----------------------------------------------------------------------------
proc is_buffer {master} {
    return [regexp {^(BUF|HB)} $master]
}

proc is_inverter {master} {
    return [regexp {^INV} $master]
}

proc is_clock_gate {master} {
    return [regexp {^ICG} $master]
}

# -----------------------------------------------------------------------------
# Next stage of a chain
# -----------------------------------------------------------------------------
# Returns every SI pin and scan output that the net reaches through buffers
# and inverters, each with the inversions on its way. Other output ports are
# functional loads of a flop and are passed over.
proc reach {net} {
    set found   {}
    set pending [list [list $net 0]]
    set seen    [dict create]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net parity
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1

        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst $parity]
            } elseif {[is_buffer $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] $parity]
            } elseif {[is_inverter $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
            }
        }
    }
    return $found
}

# Input port behind a clock pin, through buffers, inverters and clock gates,
# with a tilde where the clock arrives inverted
proc clock_of {inst} {
    set net    [[$inst findITerm CLK] getNet]
    set parity 0
    for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$parity ? "~[$bterm getName]" : [$bterm getName]}]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "none"
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[is_clock_gate $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[is_buffer $master]} {
            set net [[$source findITerm A] getNet]
        } elseif {[is_inverter $master]} {
            set net    [[$source findITerm A] getNet]
            set parity [expr {1 - $parity}]
        } else {
            return "[$source getName]/[[$driver getMTerm] getName]"
        }
    }
    return "none"
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
# Each chain is followed from scan_in[k] through SI pins to scan_out[k]
set on_chain [dict create]
set lines    {}

for {set k 0} {$k < $chains} {incr k} {
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        fault "chain $k: no net on scan_in\[$k\]"
        continue
    }

    set net        [$scan_in getNet]
    set length     0
    set inversions 0
    set clocks     [dict create]
    set complete   0
    while {1} {
        set found [reach $net]
        set flops {}
        set ports {}
        foreach item $found {
            lassign $item kind target parity
            if {$kind eq "flop"} {
                lappend flops $item
            } else {
                lappend ports $item
            }
        }

        if {[llength $flops] > 1} {
            fault "chain $k: stage $length forks to [llength $flops] SI pins"
            break
        }
        if {[llength $flops] == 1} {
            if {[llength $ports] > 0} {
                fault "chain $k: stage $length reaches [lindex $ports 0 1] and an SI pin"
            }
            lassign [lindex $flops 0] kind inst parity
            set name [$inst getName]
            if {[dict exists $on_chain $name]} {
                fault "chain $k: $name was already reached on chain [dict get $on_chain $name]"
                break
            }
            dict set on_chain $name $k
            dict incr clocks [clock_of $inst]
            incr length
            incr inversions $parity
            set net [[$inst findITerm QN] getNet]
            continue
        }

        if {[llength $ports] == 0} {
            fault "chain $k: cut after stage $length"
        } elseif {[llength $ports] > 1} {
            fault "chain $k: stage $length reaches [llength $ports] output ports"
        } else {
            lassign [lindex $ports 0] kind port parity
            if {$port ne "scan_out\[$k\]"} {
                fault "chain $k: ends on $port"
            } else {
                incr inversions $parity
                set complete 1
            }
        }
        break
    }
    if {!$complete} {
        continue
    }

    # One clock, the one the specification gives the chain
    set clock_names [dict keys $clocks]
    set expected    [expr {$k == $chains - 1 ? "ring_clk" : "gclk"}]
    if {[llength $clock_names] != 1} {
        fault "chain $k: mixes clocks ([join [lsort $clock_names] {, }])"
    } elseif {$clock_names ne $expected} {
        fault "chain $k: clocked by $clock_names, $expected expected"
    }
    if {$length == 0 || $length > $max_length} {
        fault "chain $k: $length flops, limit $max_length"
    }

    lappend lines [format "%2d  %4d  %d  %s" $k $length [expr {$inversions % 2}] [join $clock_names +]]
    puts [format "chain %2d  %4d flops  %d inversions outside the flops  %s" \
              $k $length $inversions [join $clock_names +]]
}

# -----------------------------------------------------------------------------
# Scan flops left out
# -----------------------------------------------------------------------------
set scan_flops 0
set left_out   {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
        lappend left_out [$inst getName]
    }
}
if {[llength $left_out] > 0} {
    fault "[llength $left_out] scan flops on no chain, such as [join [lrange $left_out 0 4] {, }]"
}
puts "[dict size $on_chain] of $scan_flops scan flops on [llength $lines] chains"

# Chain table
set file [open $::env(CRW_CHAINS) w]
puts $file "# chain  length  inversion  clock"
puts $file [join $lines "\n"]
close $file

if {$faults > 0} {
    puts "FAIL: $faults faults in the scan chains"
    exit 1
}
puts "PASS: $chains chains traced"
