# Wire parasitics for estimates

# Start from the platform's layer averages
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The clock trees are routed on M5 to M7, whose resistance is well below the platform's clock average.
set_wire_rc -clock -layer M5
