# Platform wire RC, with clock wires estimated on M5, the lowest of the slice's clock layers
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
