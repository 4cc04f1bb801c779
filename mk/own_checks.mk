# Sign-off targets that the signoff command doesn't measure: flat timing, clock tree, cell mix, flat IR drop
OWN_OUT ?= $(CURDIR)/build/own_checks
OWN_JOBS ?= 2

# each level's sign-off output and final database
SLICE_SIGNOFF ?= build/signoff/l2c_slice
BANK_SIGNOFF ?= build/signoff/l2c_bank
SLICE_NETLIST ?= $(SLICE_SIGNOFF)/layout/final.v
BANK_NETLIST ?= $(BANK_SIGNOFF)/layout/final.v
SLICE_SPEF_slow ?= $(SLICE_SIGNOFF)/parasitics/SS.spef
SLICE_SPEF_fast ?= $(SLICE_SIGNOFF)/parasitics/FF.spef
BANK_SPEF_slow ?= $(BANK_SIGNOFF)/parasitics/SS.spef
BANK_SPEF_fast ?= $(BANK_SIGNOFF)/parasitics/FF.spef
SLICE_ODB ?= build/l2c_slice/final.odb
BANK_ODB ?= build/l2c_bank/final.odb

# Placed netlists have no tree yet: FLAT_IDEAL=1 times them with ideal clocks and no
# parasitics, and the judges then fail the result.
FLAT_IDEAL ?=

.PHONY: flat-sta clock-report cell-mix ir-sum flat-sessions clock-sessions

FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow fast,$(OWN_OUT)/flat/$(mode)_$(corner)/session.ok))

define flat_session
$(OWN_OUT)/flat/$(1)_$(2)/session.ok: $(SLICE_NETLIST) $(BANK_NETLIST) constraints/l2c_slice.$(1).sdc \
		$(if $(FLAT_IDEAL),,$(SLICE_SPEF_$(2)) $(BANK_SPEF_$(2))) scripts/flat_timing.tcl
	python3 scripts/flat_timing.py run --out $$(@D) --corner $(2) --sdc constraints/l2c_slice.$(1).sdc \
	  --slice-netlist $(SLICE_NETLIST) --bank-netlist $(BANK_NETLIST) \
	  --slice-spef "$(SLICE_SPEF_$(2))" --bank-spef "$(BANK_SPEF_$(2))" \
	  $(if $(filter func,$(1)),--clock-report) $(if $(FLAT_IDEAL),--ideal)
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call flat_session,$(mode),$(corner)))))

flat-sessions: $(FLAT_SESSIONS)
clock-sessions: $(filter %/func_slow/session.ok %/func_fast/session.ok,$(FLAT_SESSIONS))

flat-sta:
	$(MAKE) --no-print-directory -j$(OWN_JOBS) flat-sessions
	python3 scripts/flat_timing.py slack --out $(OWN_OUT)/flat --report $(OWN_OUT)/flat_timing.txt

clock-report:
	$(MAKE) --no-print-directory -j$(OWN_JOBS) clock-sessions
	python3 scripts/flat_timing.py clocks --out $(OWN_OUT)/flat --report $(OWN_OUT)/clock_report.txt

cell-mix:
	python3 scripts/cell_mix.py l2c_bank=$(BANK_ODB) l2c_slice=$(SLICE_ODB) --out $(OWN_OUT)/cell_mix

ir-sum:
	python3 scripts/ir_sum.py --bank $(BANK_SIGNOFF)/report.json --slice $(SLICE_SIGNOFF)/report.json \
	  --out $(OWN_OUT)/ir_sum.txt
