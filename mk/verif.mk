# Verification scripts of the project's own, beside sign-off

XCHECK_OUT := build/xcheck

.PHONY: xcheck

# four-state reset check of the slice RTL in Icarus
xcheck:
	python3 scripts/xcheck.py --out $(XCHECK_OUT)

# Scan shift simulation of a gate netlist against its chain list (outside CI).
# The bank's stitched placement is written out as a netlist first unless
# SCAN_NETLIST names one. For the slice, SCAN_NETLIST also names the bank's
# netlist and SCAN_BLOCKS the bank's chain list (l2c_bank=FILE).
SCAN_TOP ?= l2c_bank
SCAN_CONFIG ?= signoff/$(SCAN_TOP).toml
SCAN_CHAINS ?= build/$(SCAN_TOP)/orfs/results/asap7/$(SCAN_TOP)/base/3_3_scan_chains.txt
SCAN_NETLIST ?= build/scan_sim/$(SCAN_TOP).v
SCAN_BLOCKS ?=
SCAN_THREADS ?= 2
SCAN_OUT ?= build/scan_sim/$(SCAN_TOP)

.PHONY: scan-sim

build/scan_sim/%.v: build/%/place.odb
	@mkdir -p $(@D)
	echo "read_db $<; write_verilog $@" > $(@D)/write_$*.tcl
	openroad -threads 1 -no_splash -exit $(@D)/write_$*.tcl > $(@D)/write_$*.log 2>&1 || { cat $(@D)/write_$*.log; exit 1; }

scan-sim: $(SCAN_NETLIST)
	python3 scripts/scan_sim.py $(addprefix --netlist ,$(SCAN_NETLIST)) --chains $(SCAN_CHAINS) \
	  $(addprefix --block ,$(SCAN_BLOCKS)) --top $(SCAN_TOP) --config $(SCAN_CONFIG) --threads $(SCAN_THREADS) --out $(SCAN_OUT)
