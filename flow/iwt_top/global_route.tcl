# ---------------------------------------------------------------------------
# global_route.tcl : common routing hooks with hold repair only
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] hold_only.tcl]
source [file join [file dirname [info script]] .. common incremental_route.tcl]
