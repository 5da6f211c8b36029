source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# M8 and M9 carry only the top's grid and have no resistance in the platform.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
