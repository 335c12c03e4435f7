# ---------------------------------------------------------------------------
# global_route.tcl : common routing hooks with bounded repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] repair_bound.tcl]
source [file join [file dirname [info script]] .. common incremental_route.tcl]
