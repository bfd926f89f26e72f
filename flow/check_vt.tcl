# =============================================================================
# check_vt.tcl : SLVT share of the standard cells
# =============================================================================

read_db $::env(CRW_ODB)

set limit_pct 35.0
set block     [ord::get_db_block]

# Count by the library suffix of each logic cell
set total   0
set slvt    0
set skipped [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Macros, taps, ties, filler and decap cells are left out
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        dict incr skipped [expr {[$master isBlock] ? "BLOCK" : [$master getType]}]
        continue
    }
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        puts "FAIL vt: cell $name of [$inst getName] has no known Vt suffix"
        exit 1
    }
    incr total
    if {$flavour eq "SL"} {
        incr slvt
    }
}

if {$total == 0} {
    puts "FAIL vt: no standard cells in $::env(CRW_ODB)"
    exit 1
}

set kinds [dict create \
    BLOCK        macros \
    CORE_SPACER  "filler and decap cells" \
    CORE_WELLTAP taps \
    CORE_TIEHIGH "tie-high cells" \
    CORE_TIELOW  "tie-low cells"]
set left_out {}
foreach type [lsort [dict keys $skipped]] {
    set kind [expr {[dict exists $kinds $type] ? [dict get $kinds $type] : [string tolower $type]}]
    lappend left_out "[dict get $skipped $type] $kind"
}
puts "Left out: [join $left_out {, }]"

set share [expr {100.0 * $slvt / $total}]
set text  [format "%d of %d cells are SLVT, %.1f%%, limit %.0f%%" $slvt $total $share $limit_pct]
if {$share > $limit_pct} {
    puts "FAIL vt: $text"
    exit 1
}
puts "PASS vt: $text"
