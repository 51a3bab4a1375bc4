# Samoa-RCE after placement

# Connect the supplies of the buffers that placement added, since the grid's rules reach only cells present when it was built
global_connect
