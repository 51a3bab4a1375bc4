# Samoa-RCE layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires at M5's resistance, which the clock tree mostly uses, instead of the platform's average.
set_wire_rc -clock -layer M5

# Give M8 and M9 the extraction rules' resistance, because the platform leaves them at zero and the grid analysis stops on that.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
