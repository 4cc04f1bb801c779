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

# Unit testbench of the compressor in Verilator, on the model's cases.
# COMP_LANES builds it for another lane count, from a copy of the package.
COMP_OUT ?= build/comp_test
COMP_LANES ?=
COMP_THREADS ?= 2
COMP_ARGS ?=
COMP_PKG := $(if $(COMP_LANES),$(COMP_OUT)/l2c_pkg.sv,rtl/l2c_pkg.sv)
COMP_FILES := $(COMP_PKG) rtl/l2c_clock_gate.sv rtl/l2c_select_copy.sv tests/l2c_icg_model.v rtl/l2c_comp.sv tests/l2c_comp_tb.sv

.PHONY: comp-test

comp-test:
	rm -rf $(COMP_OUT)
	mkdir -p $(COMP_OUT)
	$(if $(COMP_LANES),sed -E 's/(localparam int LANES = )[0-9]+;/\1$(COMP_LANES);/' rtl/l2c_pkg.sv > $(COMP_PKG))
	$(if $(COMP_LANES),grep -q "localparam int LANES = $(COMP_LANES);" $(COMP_PKG))
	verilator --binary --timing -j $(COMP_THREADS) -Wno-TIMESCALEMOD -Wno-LATCH --top-module l2c_comp_tb \
	  -Mdir $(COMP_OUT)/obj $(COMP_FILES) > $(COMP_OUT)/build.log 2>&1 || { tail -30 $(COMP_OUT)/build.log; exit 1; }
	timeout 300 $(COMP_OUT)/obj/Vl2c_comp_tb $(COMP_ARGS)

# Unit testbench of the bank's store-and-read command in Verilator
BANK_TEST_OUT ?= build/bank_test
BANK_TEST_THREADS ?= 2

.PHONY: bank-test

bank-test:
	rm -rf $(BANK_TEST_OUT)
	mkdir -p $(BANK_TEST_OUT)
	verilator --binary --timing -j $(BANK_TEST_THREADS) -Wno-TIMESCALEMOD -Wno-LATCH --top-module l2c_bank_tb \
	  -Mdir $(BANK_TEST_OUT)/obj rtl/l2c_pkg.sv tests/l2c_icg_model.v models/fakeram_256x128.v $(BANK_FILES) \
	  tests/l2c_bank_tb.sv > $(BANK_TEST_OUT)/build.log 2>&1 || { tail -30 $(BANK_TEST_OUT)/build.log; exit 1; }
	timeout 300 $(BANK_TEST_OUT)/obj/Vl2c_bank_tb | tee $(BANK_TEST_OUT)/run.log
	grep -q "^PASS store and read" $(BANK_TEST_OUT)/run.log

# The bank refuses every lane count but 4 at elaboration. Each other value must fail with the
# bank's own message, and 4 must pass.
LANES_OUT ?= build/lanes_check
BANK_FILES := $(addprefix rtl/,l2c_clock_gate.sv l2c_data_ram.sv l2c_seg_array.sv l2c_rotate_select.sv \
	l2c_seg_rotate.sv l2c_select_copy.sv l2c_decomp.sv l2c_prefix_add.sv l2c_comp.sv l2c_merge.sv l2c_bank_ctrl.sv l2c_bank.sv)

.PHONY: lanes-check

lanes-check:
	rm -rf $(LANES_OUT)
	mkdir -p $(LANES_OUT)
	for lanes in 4 8 16; do \
	  sed -E "s/(localparam int LANES = )[0-9]+;/\1$$lanes;/" rtl/l2c_pkg.sv > $(LANES_OUT)/l2c_pkg_$$lanes.sv; \
	  grep -q "localparam int LANES = $$lanes;" $(LANES_OUT)/l2c_pkg_$$lanes.sv || exit 1; \
	  verilator --lint-only -Wno-fatal -Werror-USERERROR -Wno-TIMESCALEMOD --top-module l2c_bank $(LANES_OUT)/l2c_pkg_$$lanes.sv \
	    tests/l2c_icg_model.v models/fakeram_256x128.v $(BANK_FILES) > $(LANES_OUT)/lanes_$$lanes.log 2>&1; \
	  status=$$?; \
	  if [ $$lanes = 4 ]; then \
	    [ $$status = 0 ] || { echo "LANES 4: elaboration failed"; tail -20 $(LANES_OUT)/lanes_$$lanes.log; exit 1; }; \
	  else \
	    [ $$status != 0 ] && grep -q "the bank is built only with 4" $(LANES_OUT)/lanes_$$lanes.log \
	      || { echo "LANES $$lanes: elaboration did not stop on the lane check"; exit 1; }; \
	  fi; \
	  echo "LANES $$lanes: $$( [ $$lanes = 4 ] && echo elaborates || echo refused)"; \
	done
