# =============================================================================
# report_place.tcl : placed timing at the slow corner by unit
# =============================================================================

foreach lib $::env(CRW_LIBS) {
    read_liberty $lib
}

# Unit of a pin or port: the first module instance in its path
proc unit_of {name} {
    if {[regexp {(?:^|[./])(u_[a-z]+)} $name -> unit]} {
        return $unit
    }
    return top
}

read_db $::env(CRW_ODB)
read_sdc $::env(CRW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "\n=== [file tail $::env(CRW_ODB)], slow corner, placement parasitics"
report_wns -digits 1
report_tns -digits 1

# Violating endpoints by the units they start and end in
set ends  [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
set pairs [dict create]
foreach path_end $ends {
    set from [unit_of [get_full_name [get_property $path_end startpoint]]]
    set to   [unit_of [get_full_name [get_property $path_end endpoint]]]
    set key  "$from -> $to"
    set worst [get_property $path_end slack]
    if {[dict exists $pairs $key]} {
        lassign [dict get $pairs $key] count slack
        dict set pairs $key [list [expr {$count + 1}] [expr {min($slack, $worst)}]]
    } else {
        dict set pairs $key [list 1 $worst]
    }
}
set rows {}
dict for {key value} $pairs {
    lappend rows [concat [list $key] $value]
}
puts "\nViolating endpoints by unit (start -> end): count, worst slack in ps"
foreach row [lsort -real -index 2 $rows] {
    puts [format "  %-28s %6d %8.1f" {*}$row]
}

puts "\nWorst paths"
report_checks -path_delay max -path_group gclk -group_path_count 3 -fields {fanout} -digits 1
