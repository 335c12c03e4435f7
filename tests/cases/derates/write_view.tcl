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

# The plain model is the view as write_timing_model alone gives it; the
# point model is the project's view at one pair of transitions, zero at
# every pin, with its check arcs scalar
source flow/common/view_checks.tcl
set role $::env(SIGNOFF_ROLE)
switch -- $::env(VIEW_METHOD) {
    plain {
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name iwt_bank_view $::env(VIEW_LIB)
    }
    point {
        set work [file dirname $::env(VIEW_LIB)]/work
        file mkdir $work
        set_clock_latency -source 0 [all_clocks]
        view_checks::write_point iwt_bank_view $::env(VIEW_LIB) $work {*}[view_checks::derates $role 0] $libs {} \
            [view_checks::delay_side $role] [view_checks::clock_sinks]
    }
    checks {
        view_checks::write_view iwt_bank_view $::env(VIEW_LIB) [file dirname $::env(VIEW_LIB)]/work \
            {*}[view_checks::derates $role 0] $libs {} [view_checks::delay_side $role]
    }
    default {
        error "write_view: unknown VIEW_METHOD $::env(VIEW_METHOD)"
    }
}
