# ---------------------------------------------------------------------------
# global_route.tcl : common routing hooks without repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] no_repair.tcl]
source [file join [file dirname [info script]] .. common incremental_route.tcl]
