# Samoa-RCE routing layers

# Keep clock nets on M4 and up, where the tree was estimated, so that routing adds little delay to the built tree
set_routing_layers -signal M2-M7 -clock M4-M7
