# Wire parasitics for the flow's estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops power analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The clock tree is routed on M5 to M7, so estimate it as M5 rather than the platform's average
set_wire_rc -clock -layer M5
