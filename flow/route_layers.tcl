# Samoa-RCE routing layers

# Hold the tree's nets to M6 and M7, whose resistance is 0.6 of M5's at no more capacitance. The router gives the clock range
# to clock nets with no register clock pin among their loads: every net from the port down to the leaf buffers' outputs, whose
# loads are clock gates. Leaf gate and macro clock nets take the signal range.
set_routing_layers -signal M2-M7 -clock M6-M7
