# Parasitic estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the tree runs, in place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
