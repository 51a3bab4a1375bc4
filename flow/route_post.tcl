# Samoa-RCE after global routing: mend slew and capacitance on the nets that the stage's own repairs left
#
# The stage repairs slew and capacitance first and timing after, and the incremental global routes of the new and
# resized cells may detour: on the routes of commit a8fd78f, u_dist_build/net17454 spans 124 um between its pins and
# was routed over 300 um around the crowded middle of the die, so that its BUFx3 drove 61 fF and the pin after it
# saw 808 ps at SS against a limit of 320 ps. Repair again on the final global routes, with a margin for the
# difference between the routes' estimate and extraction, until no pin is over or a round mends nothing, and write
# the guides again. Sourced inside the flow's procedure: the settings are read from the environment.

set margin [expr {[info exists ::env(SAMOA_GRT_LIMIT_MARGIN)] ? $::env(SAMOA_GRT_LIMIT_MARGIN) : 20}]

proc samoa_limit_misses {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

estimate_parasitics -global_routing
lassign [samoa_limit_misses] slew cap
utl::info FLW 970 "After the stage's repairs: $slew slew and $cap capacitance misses on the global routes"
for {set round 1} {$round <= 3} {incr round} {
  repair_design -slew_margin $margin -cap_margin $margin -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_limits_$round.rpt
  estimate_parasitics -global_routing
  lassign [samoa_limit_misses] after_slew after_cap
  utl::info FLW 971 "Limit repair round $round with a $margin% margin: $after_slew slew and $after_cap capacitance misses on the global routes"
  if {$after_slew + $after_cap == 0 || ($after_slew >= $slew && $after_cap >= $cap)} {
    break
  }
  set slew $after_slew
  set cap $after_cap
}
write_guides $::env(RESULTS_DIR)/route.guide
