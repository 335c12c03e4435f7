# ---------------------------------------------------------------------------
# post_cts.tcl : common post-tree steps without repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] no_repair.tcl]
source [file join [file dirname [info script]] .. common post_cts.tcl]
