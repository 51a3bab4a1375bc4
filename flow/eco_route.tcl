# Samoa-RCE engineering change: detailed routing of the changed nets
#
# Reads the database that flow/eco.tcl wrote, with the changed nets unwired
# and routed globally, and routes it in detail with the flow's stepped
# schedule (flow/route_steps.tcl), since the stock router's first pass rips up
# every net of each window and outgrew the machine's 47 GB on this block when
# it ran inside the repair's session. Then checks antennas and that every net
# is routed.
#
# Inputs (environment): ECO_IN, ECO_OUT, ECO_REPORTS, FLOW_HOME, and the
# stepped schedule's ROUTE_WINDOW, ROUTE_WIDE_BELOW, ROUTE_LAST_PASS and
# ROUTE_ANTENNA_ROUNDS; the thread count comes from openroad -threads.

set ::env(REPORTS_DIR) $::env(ECO_REPORTS)
set ::env(RESULTS_DIR) $::env(ECO_REPORTS)
read_db $::env(ECO_IN)
detailed_route -single_step_dr -output_drc $::env(ECO_REPORTS)/5_route_drc.rpt -verbose 1 -drc_report_iter_step 5
source flow/route_steps.tcl
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}
write_db $::env(ECO_OUT)
