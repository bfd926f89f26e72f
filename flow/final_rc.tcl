# =============================================================================
# final_rc.tcl : net names and top metal resistance for the final report
# =============================================================================

# Verilog keeps nets and instances in one name space, and Yosys stops on a
# netlist where both share a name. The port buffers of cts_post.tcl drive
# nets of their own names, so such a net takes the suffix _net here, before
# the final database, netlist and parasitics are written.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        utl::report "Net $name renamed ${name}_net, the name of an instance"
    }
}

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report on the supply straps there. The values are those of
# the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
