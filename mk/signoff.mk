# Full sign-off of both levels from a clean checkout, outside CI
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-flow signoff-checks signoff-bank signoff-slice scan-sim-bank scan-sim-slice

# The flow runs first and stops everything if it fails. The checks after it run in
# order, one at a time, and a failing one doesn't stop the rest; make still ends
# with an error.
signoff:
	$(MAKE) --no-print-directory signoff-flow
	$(MAKE) --no-print-directory -j1 -k signoff-checks

# The bank to GDS and its routed views, then the slice on them. BANK_VIEWS reaches the slice's
# flow through every make below it; left out, the slice takes the placed bank's views.
signoff-flow:
	$(MAKE) --no-print-directory final-bank views-bank
	$(MAKE) --no-print-directory final-slice BANK_VIEWS=$(BANK)/views

# The slice's levels check reads the bank's run, so the bank goes first.
signoff-checks: signoff-bank signoff-slice flat-sta clock-report cell-mix ir-sum scan-sim-bank scan-sim-slice

signoff-bank:
	signoff run signoff/l2c_bank.toml -j $(SIGNOFF_JOBS)

signoff-slice:
	signoff run signoff/l2c_slice.toml -D bank_views=build/l2c_bank/views -j $(SIGNOFF_JOBS)

# Shift simulation of each level's final netlist. The slice's chains run through
# the banks, so its bench also holds the bank netlist and the bank's chain list.
scan-sim-bank:
	$(MAKE) --no-print-directory scan-sim SCAN_TOP=l2c_bank SCAN_NETLIST=$(BANK_NETLIST) \
	  SCAN_CHAINS=$(BANK)/scan_chains.txt SCAN_OUT=$(OWN_OUT)/scan_l2c_bank

scan-sim-slice:
	$(MAKE) --no-print-directory scan-sim SCAN_TOP=l2c_slice SCAN_NETLIST="$(SLICE_NETLIST) $(BANK_NETLIST)" \
	  SCAN_CHAINS=$(SLICE)/scan_chains.txt SCAN_BLOCKS=l2c_bank=$(BANK)/scan_chains.txt \
	  SCAN_OUT=$(OWN_OUT)/scan_l2c_slice

# The sign-off runs write these, and make has no rule of its own for them. A missing
# one then reaches the script that reads it, which fails on it.
$(BANK_NETLIST) $(SLICE_NETLIST) $(BANK_SPEF_slow) $(BANK_SPEF_fast) $(SLICE_SPEF_slow) $(SLICE_SPEF_fast):
