source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M4 and above, so they are estimated as M5 rather than with the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the IR analysis. These values
# come from the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
