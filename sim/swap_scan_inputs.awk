# =============================================================================
# swap_scan_inputs.awk : netlist copy with two SI connections exchanged
# =============================================================================

function si_net(text) {
    match(text, /\.SI\([^)]*\)/)
    return substr(text, RSTART + 4, RLENGTH - 5)
}

# Built by hand, since sub() would read a backslash in an escaped name
function with_net(text, net) {
    match(text, /\.SI\([^)]*\)/)
    return substr(text, 1, RSTART - 1) ".SI(" net ")" substr(text, RSTART + RLENGTH)
}

# First pass over the netlist, nets of the two SI pins
FNR == NR {
    if ($0 ~ /\.SI\(/) {
        found++
        if (found == first) {
            first_net = si_net($0)
        }
        if (found == second) {
            second_net = si_net($0)
        }
    }
    next
}

FNR == 1 && second_net == "" {
    print "netlist has only " found " SI pins" > "/dev/stderr"
    exit 1
}

# Second pass, the copy with the two nets exchanged
$0 ~ /\.SI\(/ {
    written++
    if (written == first) {
        $0 = with_net($0, second_net)
    } else if (written == second) {
        $0 = with_net($0, first_net)
    }
}

{
    print
}
