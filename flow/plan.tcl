# =============================================================================
# plan.tcl : floorplan geometry of crw from its outline
# =============================================================================

# Positions follow the trial outline of the plan (core 220 x 110 um). Pitches
# and macro sizes are fixed, and the row anchors scale with the core width.
# Every figure is in um. The macro rows sit flush with the north and south
# core edges, so no short row beside a macro is left without taps.

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set core     [$block getCoreArea]

set die_x0   [expr {[$die xMin] / double($dbu)}]
set die_y0   [expr {[$die yMin] / double($dbu)}]
set die_x1   [expr {[$die xMax] / double($dbu)}]
set die_y1   [expr {[$die yMax] / double($dbu)}]
set core_x0  [expr {[$core xMin] / double($dbu)}]
set core_y0  [expr {[$core yMin] / double($dbu)}]
set core_x1  [expr {[$core xMax] / double($dbu)}]
set core_y1  [expr {[$core yMax] / double($dbu)}]
set core_w   [expr {$core_x1 - $core_x0}]
set scale    [expr {$core_w / 220.0}]
set site_w   [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# -----------------------------------------------------------------------------
# Macro rows
# -----------------------------------------------------------------------------
# Each macro has its pin edge (west) on a channel of pitch minus width,
# about 6 um for the FIFO and 8 um for the banks. North macros stand R0 and
# south ones MX, so the read data pins (low end of the pin edge) face the
# middle band in both rows.
set fifo_master  fakeregfile_64x64
set bank_master  fakeregfile_128x64
set fifo_pitch   14.0
set bank_pitch   16.0
set fifo_x0      [expr {$core_x0 + 26.0 * $scale}]
set bank_x0      [expr {$core_x0 + 88.0 * $scale}]
set fifo_north   4
set bank_north   8

foreach {kind master} [list fifo $fifo_master bank $bank_master] {
    set lef [[ord::get_db] findMaster $master]
    set ${kind}_w [expr {[$lef getWidth] / double($dbu)}]
    set ${kind}_h [expr {[$lef getHeight] / double($dbu)}]
}

# Slots in order of FIFO slice and bank number: master, x, y, orientation.
# x is on the site grid. place_macro moves a macro up by less than an M4
# pitch (48 nm) to put its pins on the tracks, so the north row starts one
# pitch low and stays inside the core.
# The pin edge keeps clear of the M5 strap pairs of pdn.tcl (pitch 5.4 um
# from the core edge, the pair from 0.24 to 0.552 um into each pitch). Their
# M2 to M5 via stacks put M4 pads under each strap, and in run R4 a stack
# 42 nm from the pin edge of FIFO slice 3 gave 37 M4 spacing and short
# markers that detailed routing never cleared. A pin edge that falls less
# than 0.5 um behind a pair moves east, to 1.08 um into the pitch.
set strap_pitch  5.4
set strap_first  0.24
set strap_last   0.552
set strap_clear  0.5

proc crw_clear_straps {x core_x0 strap_pitch strap_first strap_last strap_clear} {
    set phase [expr {fmod($x - $core_x0, $strap_pitch)}]
    if {$phase >= $strap_first - $strap_clear && $phase < $strap_last + $strap_clear} {
        set x [expr {$x - $phase + 1.08}]
    } elseif {$phase >= $strap_pitch + $strap_first - $strap_clear} {
        set x [expr {$x - $phase + $strap_pitch + 1.08}]
    }
    return $x
}

set fifo_slots {}
for {set i 0} {$i < 7} {incr i} {
    set north  [expr {$i < $fifo_north}]
    set column [expr {$north ? $i : $i - $fifo_north}]
    set x      [expr {$fifo_x0 + $column * $fifo_pitch + $fifo_pitch - $fifo_w}]
    set x      [crw_clear_straps [expr {$core_x0 + round(($x - $core_x0) / $site_w) * $site_w}] \
                    $core_x0 $strap_pitch $strap_first $strap_last $strap_clear]
    set y      [expr {$north ? $core_y1 - $fifo_h - 0.048 : $core_y0}]
    lappend fifo_slots [list $fifo_master $x $y [expr {$north ? "R0" : "MX"}]]
}
set bank_slots {}
for {set i 0} {$i < 16} {incr i} {
    set north  [expr {$i < $bank_north}]
    set column [expr {$north ? $i : $i - $bank_north}]
    set x      [expr {$bank_x0 + $column * $bank_pitch + $bank_pitch - $bank_w}]
    set x      [crw_clear_straps [expr {$core_x0 + round(($x - $core_x0) / $site_w) * $site_w}] \
                    $core_x0 $strap_pitch $strap_first $strap_last $strap_clear]
    set y      [expr {$north ? $core_y1 - $bank_h - 0.048 : $core_y0}]
    lappend bank_slots [list $bank_master $x $y [expr {$north ? "R0" : "MX"}]]
}

# -----------------------------------------------------------------------------
# Keep-out for the thermal and process monitor
# -----------------------------------------------------------------------------
set keepout_size 15.0
set keepout_cx   [expr {$die_x0 + ($die_x1 - $die_x0) / 3.0}]
set keepout_cy   [expr {$die_y0 + ($die_y1 - $die_y0) / 2.0}]
set keepout      [list \
    [expr {$keepout_cx - $keepout_size / 2}] [expr {$keepout_cy - $keepout_size / 2}] \
    [expr {$keepout_cx + $keepout_size / 2}] [expr {$keepout_cy + $keepout_size / 2}]]
set keepout_layers {M1 M2 M3 M4}

# -----------------------------------------------------------------------------
# Pin windows and sides
# -----------------------------------------------------------------------------
# A window is an edge, its two pin layers and its low and high end along the
# edge. North pins keep to the bank channels, clear of the macros.
set band_y0       [expr {$core_y0 + $bank_h}]
set band_y1       [expr {$core_y1 - $bank_h}]
set fifo_south_x1 [expr {$fifo_x0 + 3 * $fifo_pitch}]
set clock_x0      [expr {$bank_x0 + 1 * $bank_pitch}]
set test_x0       [expr {$bank_x0 + 2 * $bank_pitch}]

set window_input  [list west  {M4 M6} $core_y0       $core_y1]
set window_output [list east  {M4 M6} $band_y0       $band_y1]
set window_depth  [list south {M5 M7} $fifo_south_x1 $bank_x0]
set window_clock  [list north {M5 M7} $clock_x0      [expr {$clock_x0 + $bank_pitch}]]
set window_test   [list north {M5 M7} $test_x0       [expr {$test_x0 + $bank_pitch}]]

set pin_sides [list \
    {tri_*}  west \
    {fr_*}   east \
    {rop_*}  south \
    {*}      north \
]

# -----------------------------------------------------------------------------
# Regions for the density check
# -----------------------------------------------------------------------------
# Each entry: name, x0 y0 x1 y1 (macros and the keep-out are taken out of the
# free area when densities are measured)
set fifo_top     [expr {$core_y0 + $fifo_h}]
set fifo_bottom  [expr {$core_y1 - $fifo_h}]
set output_x0    [expr {$core_x0 + 196.0 * $scale}]
set regions [list \
    [list input         $core_x0   $core_y0   $fifo_x0   $core_y1] \
    [list fifo_north    $fifo_x0   $fifo_bottom $bank_x0 $core_y1] \
    [list fifo_south    $fifo_x0   $core_y0   $bank_x0   $fifo_top] \
    [list span          $fifo_x0   $fifo_top  $bank_x0   $fifo_bottom] \
    [list banks_north   $bank_x0   $band_y1   $core_x1   $core_y1] \
    [list banks_south   $bank_x0   $core_y0   $core_x1   $band_y0] \
    [list lanes         $bank_x0   $band_y0   $output_x0 $band_y1] \
    [list output        $output_x0 $band_y0   $core_x1   $band_y1] \
]
