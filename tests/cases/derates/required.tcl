# ---------------------------------------------------------------------------
# required.tcl : required times at a bank view's input
# ---------------------------------------------------------------------------

read_liberty tests/cases/derates/iwt_bank_view.lib
read_verilog tests/cases/derates/view_top.v
link_design view_top

source constraints/modes.sdc
create_clock -name clk -period $clk_period [get_ports clk]
set_input_delay 444 -clock clk [get_ports d]

foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -to u_bank/d -path_delay $delay] 0]
    puts [format "slack %s %.1f" $check [get_property $path slack]]
}
