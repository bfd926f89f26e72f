# =============================================================================
# views_timing.tcl : Liberty timing model of crw at one corner
# =============================================================================

# One corner per session, so that the fast model cannot take the slow
# corner's clock to output and hide hold misses at the top
set corner $::env(CRW_CORNER)
set output $::env(CRW_LIBERTY)

read_db $::env(CRW_ODB)
foreach library $::env(CRW_LIBS) {
    read_liberty $library
}

# The view SDC has no set_driving_cell. write_timing_model would count the
# driving cell of the clock port into every arc, and the top drives the
# ports with its own cells.
set ::clock_tree_built 1
read_spef $::env(CRW_SPEF)
source $::env(CRW_VIEW_SDC)

# The SDC picks its reference registers from the parasitics, and a port
# load set after read_spef is not timed until they are read again
read_spef $::env(CRW_SPEF)

# Block timing as modelled
report_worst_slack -max
report_worst_slack -min

# Mean register clock arrivals, from which the port budgets count
set arrivals [open $output.arrival w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set mean [mean_clock_arrival $clock]
    puts $arrivals [format "%-8s %-3s %8.1f" $clock $corner $mean]
    utl::report [format "Mean clock arrival of %s at %s: %.1f ps" $clock $corner $mean]
}
close $arrivals

# Model
set library_name crw_[string tolower $corner]
write_timing_model -library_name $library_name -cell_name crw $output.tmp

# Area is the die, since the block takes its whole outline at the top
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]

set source [open $output.tmp]
set text   [read $source]
close $source
if {![regsub {(\n\s*area\s*:\s*)[0-9.]+[ \t]*;?} $text [format {\1%.3f;} $area] text]} {
    error "no area statement in the model written by write_timing_model"
}

# Supply ports come out as signal inputs. The LEF carries them, so they
# leave the model.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pattern "\n    pin\\(\"$name\"\\) \\{\n(?:      \[^\n\]*\n)*    \\}"
    if {[regsub -all $pattern $text "" text] != 1} {
        error "supply pin $name not found once in the model"
    }
}

# =============================================================================
# Derates folded into the arcs
# =============================================================================
# write_timing_model sets the SDC's derates, port delays, port loads and
# clock source latency aside while it writes, so every arc it gives is
# nominal rather than the block as signed off. With the derates back in
# place, each arc is set here to the block's own timing, measured as
# views_ports.tcl measures it, so the top must put no derate of its own on
# the model.
set file [open $::env(CRW_VIEW_SDC)]
set sdc_text [read $file]
close $file

# Outputs are timed at the SDC's load, which write_timing_model also drops.
# The model gives each output pin the capacitance of the block's own port
# net, and OpenSTA adds it to the top's load when it reads a table, so a
# table is matched to the block at that capacitance plus the SDC's load.
set loads [regexp -all -inline -line {^set_load\s+([0-9.]+)\s+\[all_outputs\]} $sdc_text]
if {[llength $loads] != 2} {
    error "expected one set_load on all outputs in $::env(CRW_VIEW_SDC)"
}
set load [lindex $loads 1]

# The SS model is read for setup and the FF model for hold, so the clock to
# output tables take the latest arrival at SS and the earliest at FF
set side        [expr {$corner eq "FF" ? "min" : "max"}]
set derate_side [expr {$side eq "min" ? "early" : "late"}]
set pattern     "^set_timing_derate\\s+-$derate_side\\s+(\[0-9.\]+)\\s+-cell_delay\\s*\$"
if {![regexp -line $pattern $sdc_text -> cell_derate]} {
    error "no -$derate_side -cell_delay derate on the whole design in $::env(CRW_VIEW_SDC)"
}

# The load slope of a clock to output table is its driver's own. The
# register files take a larger derate than the rest, so none may drive a port.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            error "output [$bterm getName] is driven by macro [[$iterm getInst] getName]"
        }
    }
}

proc port_clock {port_name} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $port_name} {
                return [get_name $clock]
            }
        }
    }
    error "no clock is defined on port $port_name"
}

# Setup or hold of an input, from the worst path of the port to a register
# of the clock, in the Liberty's sense: the latest arrival before the edge
# or the earliest after it, clock uncertainty aside
proc input_constraint {port_name clock_name kind transition} {
    set path_side [expr {$kind eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -${transition}_from [get_ports $port_name] -path_delay $path_side \
                  -group_path_count 1 -endpoint_path_count 1]
    set found {}
    foreach end $ends {
        if {[get_name [[$end target_clk_edge] clock]] eq $clock_name} {
            lappend found $end
        }
    }
    if {[llength $found] != 1} {
        error "no $kind path from $port_name ($transition) to a register of $clock_name"
    }
    set end     [lindex $found 0]
    set delay   [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
    set latency [$end target_clk_delay]
    set margin  [$end margin]
    set value   [expr {$kind eq "setup" ? $delay + $margin - $latency : $latency + $margin - $delay}]
    return [expr {$value * 1e12}]
}

proc output_arrival {port_name clock_name transition side} {
    set ends [find_timing_paths -from [get_clocks $clock_name] -${transition}_to [get_ports $port_name] \
                  -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
        error "no $side path from $clock_name to $port_name ($transition) in the block"
    }
    return [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
}

# Earliest and latest network latency to the registers, by edge at the port
# and at the register, as write_timing_model finds it. The report puts the
# earliest in its first column and the latest in its second.
proc clock_latencies {clock_name} {
    # The body runs in a scope of its own, so it is given as a list
    with_output_to_variable report \
        [list report_clock_latency -clock $clock_name -include_internal_latency -digits 3]
    set latencies {}
    foreach line [split $report \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
            continue
        }
        if {[regexp {^(\s*)([-0-9.]+)\s+network latency} $line -> indent value]} {
            set column [expr {[string length $indent] >= 8 ? "max" : "min"}]
            dict set latencies $column $from $to $value
        }
    }
    if {![dict exists $latencies min] || ![dict exists $latencies max]} {
        error "no clock latency of $clock_name in the report: $report"
    }
    return $latencies
}

proc table_value {index values load} {
    set position 1
    while {$position < [llength $index] - 1 && [lindex $index $position] < $load} {
        incr position
    }
    set x0 [lindex $index $position-1]
    set x1 [lindex $index $position]
    set y0 [lindex $values $position-1]
    set y1 [lindex $values $position]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Clock tree latencies by clock
set latencies {}
foreach clock [all_clocks] {
    dict set latencies [get_name $clock] [clock_latencies [get_name $clock]]
}

# Every table of every arc is set, but the output slews, which derates leave
# as they are. An arc of any other type stops the script, so that none stays
# nominal.
set lines   {}
set pin     ""
set related ""
set type    ""
set sense   ""
set table   ""
set index   {}
set counts  {}
set moves   {}
foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set pin_load ""
    }
    if {[regexp {^\s*(pin|timing)\(} $line]} {
        lassign {"" "" "" "" {}} related type sense table index
    } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.]+)} $line -> pin_load]} {
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        if {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
            error "arc $type of pin $pin has no derate rule"
        }
    } elseif {[regexp {^\s*timing_sense\s*:\s*(\w+)} $line -> sense]} {
    } elseif {[regexp {^\s*(\w+)\((?:template_\d+|scalar)\)} $line -> table]} {
        set index {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
        set index [split [string map {" " ""} $numbers] ,]
    } elseif {[regexp {^(\s*)values\("([^"]+)"\)(.*)$} $line -> indent numbers tail]} {
        set values [split [string map {" " ""} $numbers] ,]
        set transition [expr {[string match "*rise*" $table] ? "rise" : "fall"}]
        if {$type eq ""} {
            error "values outside a timing arc of pin $pin"
        } elseif {$table in {rise_transition fall_transition}} {
            lappend lines $line
            continue
        } elseif {$type in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}} {
            if {[llength $values] != 1} {
                error "the $type constraint of pin $pin is a table, not a single value"
            }
            set kind [lindex [split $type _] 0]
            set clock [port_clock $related]
            set new [list [input_constraint $pin $clock $kind $transition]]
            set move [expr {[lindex $new 0] - [lindex $values 0]}]
        } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
            set kind output
            set clock [port_clock $related]
            set arrival [output_arrival $pin $clock $transition $side]
            if {$pin_load eq ""} {
                error "output $pin has no capacitance in the model"
            }
            set base [table_value $index $values [expr {$pin_load + $load}]]
            set new [lmap value $values {expr {$arrival + $cell_derate * ($value - $base)}}]
            set move [expr {$arrival - $base}]
        } elseif {$type in {min_clock_tree_path max_clock_tree_path} && $table in {cell_rise cell_fall}} {
            set kind clock_tree
            set column [lindex [split $type _] 0]
            set from [expr {$sense eq "negative_unate" ? ($transition eq "rise" ? "fall" : "rise") : $transition}]
            set clock [port_clock $pin]
            if {![dict exists $latencies $clock $column $from $transition]} {
                error "no $column latency of $clock from $from to $transition"
            }
            set new [list [dict get $latencies $clock $column $from $transition]]
            set move [expr {[lindex $new 0] - [lindex $values 0]}]
        } else {
            error "table $table of arc $type of pin $pin has no derate rule"
        }

        dict incr counts $kind
        if {![dict exists $moves $kind] || abs($move) > abs([dict get $moves $kind])} {
            dict set moves $kind $move
        }
        set line "${indent}values(\"[join [lmap value $new {format %.5f $value}] ,]\")$tail"
    }
    lappend lines $line
}
set text [join $lines \n]

foreach kind {setup hold output clock_tree} {
    if {![dict exists $counts $kind]} {
        error "no $kind arc found in the model"
    }
    utl::report [format "Derated %-10s %4d tables, largest move %+.1f ps" \
                     $kind [dict get $counts $kind] [dict get $moves $kind]]
}
utl::report [format "Clock to output at the pin's own capacitance and %s fF, the %s arrival, load slope derated by %.2f" \
                 $load $side $cell_derate]

set target [open $output w]
puts -nonewline $target $text
close $target
file delete $output.tmp

utl::report [format "Timing model %s at %s, area %.3f um2" $library_name $corner $area]
