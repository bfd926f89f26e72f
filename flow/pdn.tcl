# =============================================================================
# pdn.tcl : power grid of crw
# =============================================================================

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows, so they stop at the keep-out where the
# rows are cut. M5 and M6 straps cover logic and macros, M7 joins them to the
# M8 and M9 mesh, and the block's supply pins are its M9 straps.
# M7 is dense only over the register files, through the macro grid below.
# Over the logic it stands every 21.6 um, since M7 every 5.4 um there gained
# little drop margin and doubled the V6 and V7 arrays (run R7). M8 at 21.6 um
# raised the worst drop from 1.04% to 1.58%, so M8 and M9 stay at 10.8 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.8   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.8   -pitch 10.8 -offset 2.0

# The default V6 arrays stand 34 nm apart and the deck wants 45, and V8
# arrays need the wider pitch to pass the layout check
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Register files
# -----------------------------------------------------------------------------
# Their supply pins are M4 bars across the whole macro, and each draws about
# 7 mW on an 8.36 um width, which one or two core M5 pairs could not carry.
# The macro grid puts M5 pairs every 1.08 um over the macro in place of the
# core's, starting 2 um in from the west pin edge, where the signal pins
# need their M5 access. Two M7 pairs, 5.4 um apart and centred on the macro,
# take its current up to the M8 mesh, so it no longer runs along M6 to the
# nearest core M7 pair. No halo is kept, since the channels beside the pin
# edges carry rails and straps like the rest of the core.
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
    -voltage_domains CORE -halo {0 0 0 0}

add_pdn_stripe  -grid macros -layer M5 -width 0.12  -spacing 0.072 -pitch 1.08 -offset 2.0
add_pdn_stripe  -grid macros -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4  -offset 1.08

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}
