# Platform wire RC, with clock wires estimated on M5, the lowest of the slice's clock layers
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# M7 over the banks runs in dense parallel bundles under the M8 mesh. On slice_route_19's
# extraction, the 2,986 crossing and span nets over 150 um with at least 90% of their wire on M7
# had a median of 0.193 fF/um (tenth percentile 0.123, ninetieth 0.262) with their pins, against
# the platform's 0.147 for M7; the resistance of the extraction rules equals the platform's.
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.93E-01
