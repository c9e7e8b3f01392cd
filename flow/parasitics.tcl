# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) stands for the thin layers, and the clock tree is routed on M5.
set_wire_rc -clock -layer M5
