# ---------------------------------------------------------------------------
# flat_top.tcl : slack at a block's input and output, flat or through its view
# ---------------------------------------------------------------------------

set corner $::env(VIEW_CORNER)
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib.gz \
                  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib] {
    read_liberty $lib
}
if {$::env(VIEW_LIB) ne ""} {
    read_liberty $::env(VIEW_LIB)
} else {
    read_verilog $::env(VIEW_BLOCK)
}
read_verilog tests/cases/derates/view_top.v
link_design view_top

source constraints/modes.sdc
create_clock -name clk -period $clk_period [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 444 -clock clk [get_ports d]
set_output_delay 444 -clock clk [get_ports q]

# Transitions at the block's data pin and clock pin, in ps
foreach {variable port} {VIEW_DATA_SLEW d VIEW_CLOCK_SLEW clk} {
    if {[info exists ::env($variable)]} {
        set_input_transition $::env($variable) [get_ports $port]
    }
}

foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -from [get_ports d] -path_delay $delay] 0]
    puts [format "slack %s d %.2f" $check [get_property $path slack]]
    set path [lindex [find_timing_paths -to [get_ports q] -path_delay $delay] 0]
    puts [format "slack %s q %.2f" $check [get_property $path slack]]
}
