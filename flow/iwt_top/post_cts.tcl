# ---------------------------------------------------------------------------
# post_cts.tcl : common post-tree steps without repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] no_repair.tcl]

# Scan enable is static in functional operation and timed by sign-off in
# the shift modes at 10 ns. The flow's mode leaves it free, so its tree to
# the clock gates' SE pins read -612 ps at 1.111 ns and led the repair. It
# gets the scan paths' nine periods before the common steps repair.
#
# The common steps' hold multicycle on scan paths counts launch periods.
# Where a chain passes from clk to cfg_clk, whose period is twice as long,
# that asked the repair for 9.7 ns of delay on the hop. At the top it counts
# capture periods, as the setup multicycle does, and so does the one on
# scan enable, which reaches the cfg_clk flops too.
rename ::repair_timing_helper ::hold_repair_timing_helper

proc ::repair_timing_helper {args} {
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold 8 -end -from [get_ports scan_en]
  set scan_ends [concat [get_pins -quiet -hierarchical */SI] [get_pins -quiet -hierarchical scan_lockup_*/D] \
                        [get_pins -quiet u_bank*/scan_in*] [get_ports scan_out*]]
  set_multicycle_path -hold 8 -end -from [all_clocks] -to $scan_ends
  ::hold_repair_timing_helper {*}$args
}

source [file join [file dirname [info script]] .. common post_cts.tcl]
