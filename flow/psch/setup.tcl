# wire and layer parasitics for every stage
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops power grid analysis (PSM-0021).
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock wires are estimated on M5, not at the platform's average of 51 ohm/um, since the tree's nets
# above the leaves are routed on M5 to M7 (MIN_CLK_ROUTING_LAYER). Leaf nets keep the signal layers,
# which their estimate does not follow until global routing.
set_wire_rc -clock -layer M5
