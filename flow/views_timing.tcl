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

# Clock to output
# write_timing_model gives each output the latest arrival at no load plus
# the slope of its driver. On R7 that left ring_out, whose port wire is
# long, 29 ps early at SS against the block. Each delay table is therefore moved
# to the block's own arrival at the SDC's load, the latest at SS and the
# earliest at FF, which serves hold. Derates are off here as in the model.
set file [open $::env(CRW_VIEW_SDC)]
set loads [regexp -all -inline -line {^set_load\s+([0-9.]+)\s+\[all_outputs\]} [read $file]]
close $file
if {[llength $loads] != 2} {
    error "expected one set_load on all outputs in $::env(CRW_VIEW_SDC)"
}
set load [lindex $loads 1]
set side [expr {$corner eq "FF" ? "min" : "max"}]
unset_timing_derate

set arrivals {}
foreach port [get_ports * -filter "direction == output"] {
    foreach clock [all_clocks] {
        foreach transition {rise fall} {
            set ends [find_timing_paths -from $clock -${transition}_to $port -path_delay $side \
                          -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends] == 1} {
                dict set arrivals [get_name $port] [get_name $clock] $transition \
                    [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
            }
        }
    }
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

set lines   {}
set pin     ""
set related ""
set type    ""
set table   ""
set moved   0
set largest 0.0
foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
        set type    ""
        set table   ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(template_\d+\)} $line -> table]} {
    } elseif {[regexp {^(\s*)index_1\("([^"]+)"\)} $line -> indent numbers]} {
        set index [split [string map {" " ""} $numbers] ,]
    } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}
              && [regexp {^(\s*)values\("([^"]+)"\)(.*)$} $line -> indent numbers tail]} {
        set transition [string range $table 5 end]
        if {![dict exists $arrivals $pin $related $transition]} {
            error "no $side path from $related to $pin ($transition) in the block"
        }
        set values [split [string map {" " ""} $numbers] ,]
        set shift  [expr {[dict get $arrivals $pin $related $transition] - [table_value $index $values $load]}]
        set values [lmap value $values {format %.5f [expr {$value + $shift}]}]
        set line   "${indent}values(\"[join $values ,]\")$tail"
        set largest [expr {max($largest, abs($shift))}]
        incr moved
    }
    lappend lines $line
}
set text [join $lines \n]
if {$moved == 0} {
    error "no clock to output table found in the model"
}
utl::report [format "Clock to output: %d tables moved to the %s arrival at %s fF, by %.1f ps at most" \
                 $moved $side $load $largest]

set target [open $output w]
puts -nonewline $target $text
close $target
file delete $output.tmp

utl::report [format "Timing model %s at %s, area %.3f um2" $library_name $corner $area]
