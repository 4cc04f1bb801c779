# Platform wire RC, with clock wires estimated on M5 and M6, where the bank routes its clock nets
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
