# Platform wire RC, with clock wires estimated on M3 and M4 now that clock nets may use M2 to M6
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M3 M4}
