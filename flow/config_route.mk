# Samoa-RCE detailed routing settings, for the route and final stages on top of flow/config.mk

include flow/config.mk

# Start the router for stepping only, and step it through its passes in flow/route_steps.tcl with windows that fit in memory;
# the arguments are the stock ones that the platform leaves (no via-in-pin layers, seed or process node), with single stepping
export DETAILED_ROUTE_ARGS = -single_step_dr -verbose 1 -drc_report_iter_step 5
export POST_DETAIL_ROUTE_TCL = flow/route_steps.tcl

# Window, in global-routing cells, for a pass that works on the whole die (fourteen cells keep a quarter of the die's
# finished windows in about 22 GB, where the stock seven keep 47), and the violation count below which repair passes
# take the stock seven-cell window again
export ROUTE_WINDOW ?= 14
export ROUTE_WIDE_BELOW ?= 2000

# Last pass of the router's 65 (0 to 64), as the stock flow's limit
export ROUTE_LAST_PASS ?= 64

# Antenna repair runs in flow/route_steps.tcl after the stepped passes, for at most five rounds as the stock flow
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export ROUTE_ANTENNA_ROUNDS ?= 5
