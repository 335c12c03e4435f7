# ---------------------------------------------------------------------------
# post_cts.tcl : common post-tree steps with hold repair only
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] hold_only.tcl]

# Scan enable is static in functional operation and timed by sign-off in
# the shift modes at 10 ns. The flow's mode leaves it free, so its tree to
# the clock gates' SE pins read -612 ps at 1.111 ns and led the repair. It
# gets the scan paths' nine periods before the common steps repair.
rename ::repair_timing_helper ::hold_repair_timing_helper

proc ::repair_timing_helper {args} {
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold 8 -from [get_ports scan_en]
  ::hold_repair_timing_helper {*}$args
}

source [file join [file dirname [info script]] .. common post_cts.tcl]
