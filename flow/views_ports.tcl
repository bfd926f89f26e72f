# =============================================================================
# views_ports.tcl : block port timing and outline for the views check
# =============================================================================

# The block as signed off, at one corner, read from the final database and
# its parasitics with the view SDC and its derates
set corner $::env(CRW_CORNER)

read_db $::env(CRW_ODB)
foreach library $::env(CRW_LIBS) {
    read_liberty $library
}

set ::clock_tree_built 1
read_spef $::env(CRW_SPEF)
source $::env(CRW_VIEW_SDC)

# The SDC picks its reference registers from the parasitics, and a port
# load set after read_spef is not timed until they are read again
read_spef $::env(CRW_SPEF)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set output [open $::env(CRW_PORTS) w]
proc microns {value} {
    return [format %.4f [expr {$value / double($::dbu)}]]
}

# =============================================================================
# Outline, keep-out and pins
# =============================================================================
set die [$block getDieArea]
puts $output "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"

foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $output "keepout [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $output "pin [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
        }
    }
}

# =============================================================================
# Port timing
# =============================================================================
# Inputs: the latest arrival before the capture edge (setup) and the
# earliest after it (hold) at which the block's worst path from the port has
# zero slack, clock uncertainty aside, in the Liberty's sense. Outputs: the
# latest and earliest arrival after the launch edge.
set sampled [list \
    tri_valid {tri_data[0]} {tri_data[223]} {tri_data[447]} tri_ready \
    fr_valid {fr_data[0]} {fr_data[95]} fr_ready \
    rop_valid {rop_data[0]} {rop_data[47]} \
    ring_rst_n ring_in ring_shift ring_capture ring_update ring_out]

report_worst_slack -max
report_worst_slack -min

foreach name $sampled {
    set port [get_ports $name]
    set direction [get_property $port direction]
    foreach side {max min} {
        foreach transition {rise fall} {
            if {$direction eq "input"} {
                set kind [expr {$side eq "max" ? "setup" : "hold"}]
                set ends [find_timing_paths -${transition}_from $port -path_delay $side \
                              -group_path_count 1 -endpoint_path_count 1]
            } else {
                set kind [expr {$side eq "max" ? "output_max" : "output_min"}]
                set ends [find_timing_paths -${transition}_to $port -path_delay $side \
                              -group_path_count 1 -endpoint_path_count 1]
            }
            if {[llength $ends] != 1} {
                puts $output "timing $name $direction $kind $transition none none"
                continue
            }
            set end     [lindex $ends 0]
            set arrival [$end data_arrival_time]
            set clock   [get_name [[$end target_clk_edge] clock]]
            if {$direction eq "input"} {
                set start   [[[$end path] start_path] arrival]
                set delay   [expr {$arrival - $start}]
                set latency [$end target_clk_delay]
                set margin  [$end margin]
                set value   [expr {$side eq "max" ? $delay + $margin - $latency
                                                  : $latency + $margin - $delay}]
            } else {
                set value   $arrival
            }
            puts $output [format "timing %s %s %s %s %s %.3f" \
                $name $direction $kind $transition $clock [expr {$value * 1e12}]]
        }
    }
}

# =============================================================================
# Clock latency
# =============================================================================
# Earliest and latest network latency from each clock port to the
# registers, by edge at the port and at the register. The report puts the
# earliest in its first column and the latest in its second.
foreach clock [all_clocks] {
    # The body runs in a scope of its own, so it is given as a list
    with_output_to_variable report \
        [list report_clock_latency -clock [get_name $clock] -include_internal_latency -digits 3]
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    set found 0
    foreach line [split $report \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
            continue
        }
        if {[regexp {^(\s*)([-0-9.]+)\s+network latency} $line -> indent value]} {
            set column [expr {[string length $indent] >= 8 ? "max" : "min"}]
            puts $output "latency $source $column $from $to $value"
            incr found
        }
    }
    if {$found == 0} {
        error "no clock latency of [get_name $clock] in the report: $report"
    }
}

close $output
utl::report "Port timing at $corner in $::env(CRW_PORTS)"
