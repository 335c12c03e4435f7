# ---------------------------------------------------------------------------
# view_probe.tcl : slack at every pin of one block, flat or through its view
# ---------------------------------------------------------------------------

# One corner and mode per session. LIBS, PROBE_MODULE, PROBE_NETLIST and
# PROBE_SPEF (flat) or PROBE_WRAPPER and PROBE_VIEW (view),
# PROBE_DATA_SLEW, PROBE_CLOCK_SLEW and the SIGNOFF_ variables come from the
# environment. Flat, the block is the design itself, so that its SPEF holds
# the wires of its port nets; through its view, it sits alone in a wrapper
# whose ports meet its pins with no wire between them.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
if {[info exists ::env(PROBE_VIEW)]} {
    read_liberty $::env(PROBE_VIEW)
    read_verilog $::env(PROBE_WRAPPER)
    link_design probe_top
} else {
    read_verilog $::env(PROBE_NETLIST)
    link_design $::env(PROBE_MODULE)
    read_spef $::env(PROBE_SPEF)
}

# The block's own mode, clock and scan enable; every other input arrives at
# the clock edge and every output is wanted at it, with the grade's load
source constraints/modes.sdc
create_clock -name clk -period $clk_period [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis $shift [get_ports scan_en]
set data [get_ports * -filter "direction == input && name != clk && name != scan_en"]
set_input_delay 0 -clock clk $data
set_output_delay 0 -clock clk [all_outputs]
set_load 4 [all_outputs]
set_input_transition $::env(PROBE_DATA_SLEW) $data
set_input_transition $::env(PROBE_CLOCK_SLEW) [get_ports clk]

foreach port [concat $data [all_outputs]] {
    puts "probe: [get_property $port direction] [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
puts "probe: done"
