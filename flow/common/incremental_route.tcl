# ---------------------------------------------------------------------------
# incremental_route.tcl : keep a congested route through repair
# ---------------------------------------------------------------------------

# The flow closes each incremental route after repair without the stage's
# arguments, so a route that the first pass kept with a few overflows stops
# the stage (GRT-0232), and the incremental rounds fall back to 50. The
# closing call gets -allow_congestion from the stage and its own bound on
# the rounds, INCREMENTAL_ROUTE_ROUNDS.
rename ::global_route ::flow_global_route

proc ::global_route {args} {
  if {"-end_incremental" ni $args} {
    ::flow_global_route {*}$args
    return
  }
  if {"-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)} {
    lappend args -allow_congestion
  }
  lappend args -congestion_iterations $::env(INCREMENTAL_ROUTE_ROUNDS)
  ::flow_global_route {*}$args

  # An incremental route that ends congested can leave no routes behind
  # (EST-0005 at the next parasitics estimate), so the stage's full route
  # is run again.
  if {![grt::have_routes]} {
    utl::warn FLW 930 "incremental route left no routes, routing the block again"
    ::flow_global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  }
}

# The same state shows only at the stage's last parasitics estimate, after
# an incremental route that changed nothing. The estimate then routes the
# block again and tries once more.
rename ::estimate_parasitics ::flow_estimate_parasitics

proc ::estimate_parasitics {args} {
  if {"-global_routing" ni $args} {
    ::flow_estimate_parasitics {*}$args
    return
  }
  if {[catch {::flow_estimate_parasitics {*}$args} message]} {
    utl::warn FLW 931 "no global routes for the parasitics estimate ($message), routing the block again"
    ::flow_global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    ::flow_estimate_parasitics {*}$args
  }
}

# The stage's repair takes the kit's delay cells for hold where a level
# names them (hold_cells.tcl)
source [file join [file dirname [info script]] hold_cells.tcl]
