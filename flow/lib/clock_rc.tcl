# Platform wire RC, with clock nets estimated on M5, where they are routed
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
