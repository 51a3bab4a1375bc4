# Samoa-RCE engineering change: detailed routing of the changed nets
#
# Reads the database that flow/eco.tcl wrote, with the changed nets unwired
# and routed globally, and routes it in detail with the flow's stepped
# schedule (flow/route_steps.tcl), since the stock router's first pass, run
# inside the repair's session, outgrew the machine's 47 GB on this block. Then
# checks antennas and that every net is routed.
#
# The schedule's first three passes rip up all nets. On a routed database the
# stock router runs them in its incremental rip-up mode (3), which routes only
# the nets without wires and leaves every other wire standing; this session
# does the same by mapping rip-up mode 1 to 3 in those passes, so that the ECO
# does not route the whole block again (7,916 s for the frozen RTL). Later
# passes repair violations as in the full run.
#
# Inputs (environment): ECO_IN, ECO_OUT, ECO_REPORTS, FLOW_HOME, and the
# stepped schedule's ROUTE_WINDOW, ROUTE_WIDE_BELOW, ROUTE_LAST_PASS and
# ROUTE_ANTENNA_ROUNDS; the thread count comes from openroad -threads.

set ::env(REPORTS_DIR) $::env(ECO_REPORTS)
set ::env(RESULTS_DIR) $::env(ECO_REPORTS)
read_db $::env(ECO_IN)

# Unwire the nets of pins that a first try left without an access point (DRT-1231). The router can lose the access
# of a pin whose net the ECO never touched, and it routes such a net again from its global route once it has no wire.
if {[info exists ::env(ECO_UNWIRE_PINS)] && $::env(ECO_UNWIRE_PINS) ne ""} {
  set block [ord::get_db_block]
  set channel [open $::env(ECO_UNWIRE_PINS)]
  foreach pin [split [string trim [read $channel]] "\n"] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_route: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco_route: unwired [$net getName] for $pin"
  }
  close $channel
}
rename drt::step_dr drt::step_dr_all
set ::eco_route_pass 0
proc drt::step_dr {size offset maze shape_cost marker_cost fixed_cost decay mode guide} {
  if {$::eco_route_pass <= 2 && $mode == 1} {
    set mode 3
    puts "eco_route: pass $::eco_route_pass routes only the unwired nets (rip-up mode 3)"
  }
  incr ::eco_route_pass
  drt::step_dr_all $size $offset $maze $shape_cost $marker_cost $fixed_cost $decay $mode $guide
}
detailed_route -single_step_dr -output_drc $::env(ECO_REPORTS)/5_route_drc.rpt -verbose 1 -drc_report_iter_step 5
source flow/route_steps.tcl
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}
write_db $::env(ECO_OUT)
