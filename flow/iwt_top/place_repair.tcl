# ---------------------------------------------------------------------------
# place_repair.tcl : fence removal and setup repair before legalisation
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] unfence.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. common scan_exceptions.tcl]

# The placement's own repair fixes slew and load only, with chains of the
# smallest buffers on long nets. A bounded setup repair on the placed top
# took the worst slack of run 21 from -531.7 to -117.2 ps in a session of
# its own, so the top gets it with ideal clocks. It runs on legal places,
# because legalising the top cost about 200 ps (-324.3 ps before it in the
# flow's session), and the stage's own legalisation then places the new
# and resized cells.
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns $::env(TOP_REPAIR_TNS) \
    -max_passes $::env(TOP_REPAIR_PASSES) -verbose
