# Samoa-RCE clock tree, routing and finishing settings

# Clock tree
export PRE_CTS_TCL = flow/clock.tcl
export POST_CTS_TCL = flow/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# Repair hold to 10 ps over the fast corner's need, since a 20 ps margin flagged every scan link of the balanced tree
export HOLD_SLACK_MARGIN = 10

# Cluster the leaves by 20 registers within 60 um, since the gates hold at most 100 registers after the split in flow/clock.tcl
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 60

# Routing and finishing
export PRE_GLOBAL_ROUTE_TCL = flow/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = flow/route_post.tcl
export POST_DETAIL_ROUTE_TCL = flow/eco.tcl
export SKIP_REPORT_METRICS = 1
