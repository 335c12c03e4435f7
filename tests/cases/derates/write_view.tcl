# ---------------------------------------------------------------------------
# write_view.tcl : timing view of a small clocked block
# ---------------------------------------------------------------------------

set corner $::env(VIEW_CORNER)
set libs [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib.gz \
               $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib]
foreach lib $libs {
    read_liberty $lib
}
read_verilog $::env(VIEW_BLOCK)
link_design iwt_bank

create_clock -name clk -period 1111 [get_ports clk]
# A block without its tree is written with the clock ideal (VIEW_CLOCK=ideal)
if {![info exists ::env(VIEW_CLOCK)] || $::env(VIEW_CLOCK) ne "ideal"} {
    set_propagated_clock [all_clocks]
}
source constraints/grade.sdc

# The plain model is the view as write_timing_model alone gives it
if {$::env(VIEW_METHOD) eq "plain"} {
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name iwt_bank_view $::env(VIEW_LIB)
} else {
    source flow/common/view_checks.tcl
    view_checks::write_view iwt_bank_view $::env(VIEW_LIB) [file dirname $::env(VIEW_LIB)]/work \
        {*}[view_checks::derates $::env(SIGNOFF_ROLE) 0] $libs
}
