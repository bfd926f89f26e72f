# =============================================================================
# chains_break.tcl : database copy with a cut and a mixed chain
# =============================================================================

read_db $::env(CRW_ODB)

set block [ord::get_db_block]

# First flop behind a scan input, through its input buffers
proc first_flop {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [$iterm getInst]
            }
            set output [[$iterm getInst] findITerm Y]
            if {$output ne "NULL"} {
                set next [$output getNet]
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
    utl::error FLW 911 "no scan flop behind $port"
}

# Chain 4 cut at its first flop
set cut [first_flop "scan_in\[4\]"]
[$cut findITerm SI] disconnect
utl::report "cut the SI pin of [$cut getName]"

# First flop of chain 15 on gclk
set moved [first_flop "scan_in\[15\]"]
[$moved findITerm CLK] disconnect
[$moved findITerm CLK] connect [[$block findBTerm gclk] getNet]
utl::report "moved [$moved getName] to gclk"

write_db $::env(CRW_BROKEN_ODB)
