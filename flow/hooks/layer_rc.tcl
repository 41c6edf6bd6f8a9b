# Layer resistance and capacitance

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# out, so that drop analysis of the top's mesh can run
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires on M5, where the tree is routed, and not with the
# platform's 51 ohm/um, which is nearly three times M5's
set_wire_rc -clock -layer M5
