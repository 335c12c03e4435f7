# ---------------------------------------------------------------------------
# flat_timing.tcl : one-corner timing of the top and banks flat
# ---------------------------------------------------------------------------

# One corner per session, as sign-off times it. LIBS, TOP_NETLIST, TOP_SPEF,
# BANK_NETLIST, BANK_SPEF, SDC and the SIGNOFF_ variables come from the
# environment. The bank's Liberty view stays out, so that every copy of
# iwt_bank links to its netlist.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design iwt_top

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

read_spef $::env(TOP_SPEF)
set banks [get_cells -filter "ref_name == iwt_bank" *]
foreach bank $banks {
    read_spef -path [get_full_name $bank] $::env(BANK_SPEF)
    puts "flat: bank [get_full_name $bank]"
}
puts "flat: banks [llength $banks]"

# Output pins left open have no net and so no parasitics, and an input port
# that no cell reads (the configuration port's write strobes) has no wire
# and so no parasitics either. Only a driver, cell pin or input port, whose
# net reaches a cell input or an output port counts as unannotated.
proc net_has_load {net} {
    return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                  || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pattern [string map {[ \[ ] \]} $name]
    set pin [get_pins -quiet $pattern]
    set port [get_ports -quiet $pattern]
    if {[llength $pin] == 1} {
        set net [$pin net]
    } elseif {[llength $port] == 1 && [get_property $port direction] eq "input"} {
        # A port's net carries the port's name in the flat netlist
        set net [get_nets -quiet $pattern]
        if {[llength $net] != 1} {
            set net NULL
        }
    } else {
        lappend unannotated $name
        continue
    }
    if {$net ne "NULL" && [net_has_load $net]} {
        lappend unannotated $name
    }
}
puts "flat: unannotated [llength $unannotated] [lrange $unannotated 0 4]"

# ---------------------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------------------

# The SDC places the port budgets on the mean clock arrival once it knows
# that the tree exists, as the flow does after CTS.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
    puts "flat: clock [get_name $clock] period [get_property $clock period]"
}

if {[info exists ::flat_load_only]} {
    return
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

puts "flat: mode $::env(SIGNOFF_MODE), corner role $::env(SIGNOFF_ROLE), propagated clocks"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
puts "flat: done"
