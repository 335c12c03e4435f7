# ---------------------------------------------------------------------------
# final_report.tcl : supply-mesh layer resistance and net names for the final report
# ---------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, and the flow's drop analysis
# stops on the top's mesh there (PSM-0021). The values are the extraction
# rules' for those layers.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

# Verilog holds a module's nets and instances in one namespace, so a net
# that bears an instance's name makes the final netlist unreadable ("Cannot
# add cell clk_east because a signal with the same name was already
# created"). The clock trunk names each buffer's output net after the
# buffer (trunk.tcl). Each such net is renamed here, before the final
# database, netlist and parasitics are written; no wire or pin changes.
proc rename_nets_named_as_instances {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        set new "${name}_net"
        set n 0
        while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
            set new "${name}_net[incr n]"
        }
        if {![$net rename $new]} {
            utl::error FLW 930 "net $name could not be renamed to $new"
        }
        incr renamed
    }
    utl::info FLW 931 "$renamed nets that bore an instance's name renamed"
}
rename_nets_named_as_instances
