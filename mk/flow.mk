# Physical design of l2c_bank and l2c_slice on OpenROAD-flow-scripts
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
FLOW_BUILD ?= $(CURDIR)/build
RTL_FILES ?= $(CURDIR)/rtl/l2c_pkg.sv $(filter-out %/l2c_pkg.sv,$(sort $(wildcard $(CURDIR)/rtl/*.sv)))
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
BANK := $(FLOW_BUILD)/l2c_bank
SLICE := $(FLOW_BUILD)/l2c_slice

# DFFHQx4 has no scan twin. The platform sets this list with '=', so it must come from the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Thread counts are pinned per stage, since a stage's results differ with its count. Detailed
# routing of the bank took 31.7 GB at 8 threads with 38,673 violations after its first pass
# (bank_route_10), so it runs with fewer threads than the other steps; the slice routed at 6 in
# runs 19 and 22 (12.6 GB).
BANK_ROUTE_THREADS ?= 6
SLICE_ROUTE_THREADS ?= 6
route_threads_l2c_bank = $(BANK_ROUTE_THREADS)
route_threads_l2c_slice = $(SLICE_ROUTE_THREADS)

# ORFS calls of a level
orfs = $(call orfs_threads,$(1),$(FLOW_THREADS))
orfs_threads = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1)/orfs \
	L2C_ROOT=$(CURDIR) \
	L2C_RTL="$(RTL_FILES)" \
	L2C_BUILD=$(FLOW_BUILD) \
	NUM_CORES=$(2) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(if $(BANK_VIEWS),BANK_VIEWS=$(BANK_VIEWS))

# ORFS judges a stage by file dates, and a new checkout is newer than any kept build. So each
# stage is stamped with the content of its inputs (scripts/stages.py): a stage whose stamp holds
# is left to ORFS as up to date, and the first one whose stamp fails is built again with every
# stage after it. The outputs below are then made by file rules, so that an unchanged database
# rebuilds nothing downstream. $(1) is the level, $(2) the last stage wanted, $(3) the ORFS target.
stages = python3 $(CURDIR)/scripts/stages.py $(2) $(1) $(3) --threads $(FLOW_THREADS) \
	--route-threads $(route_threads_$(1)) --
stage_threads = $(if $(filter route,$(2)),$(route_threads_$(1)),$(FLOW_THREADS))
orfs_stage = $(call stages,$(1),run,$(2)) $(call orfs_threads,$(1),$(call stage_threads,$(1),$(2))) $(3)
stamp = $(call stages,$(1),record,$(2)) $(call orfs,$(1))
outputs = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOW_BUILD=$(FLOW_BUILD) \
	FLOW_THREADS=$(FLOW_THREADS) RTL_FILES="$(RTL_FILES)"
results = $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base
reports = $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base
logs = $(FLOW_BUILD)/$(1)/orfs/logs/asap7/$(1)/base

.PHONY: synth-bank place-bank cts-bank grt-bank route-bank final-bank views-bank abstract-bank synth-slice place-slice cts-slice grt-slice route-slice final-slice ci-flow

# l2c_bank
synth-bank:
	$(call orfs_stage,l2c_bank,synth,synth)
	$(outputs) $(BANK)/synth.v $(BANK)/cells_per_unit.txt

place-bank: synth-bank
	$(call orfs_stage,l2c_bank,place,place)
	$(outputs) $(BANK)/utilization.txt $(BANK)/place_check.txt $(BANK)/place_report.txt $(BANK)/paths.txt \
	  $(BANK)/place.png

cts-bank: place-bank
	$(call orfs_stage,l2c_bank,cts,cts)
	$(outputs) $(BANK)/clock_tree.txt $(BANK)/cts_report.txt

# A run is judged at global route before its detailed route is started.
grt-bank: cts-bank
	$(call orfs_stage,l2c_bank,grt,grt)
	$(outputs) $(BANK)/grt_report.txt

route-bank: grt-bank
	$(call orfs_stage,l2c_bank,route,route)

# The GDS is merged in the finish step, which is why the fakeram needs GDS_ALLOW_EMPTY.
final-bank: route-bank
	$(call orfs_stage,l2c_bank,final,finish)
	$(outputs) $(BANK)/final.odb $(BANK)/final.gds $(BANK)/final_report.txt $(BANK)/scan_chains.txt $(BANK)/route.png

# Views of the routed bank, in a folder of their own
views-bank: final-bank
	$(outputs) $(BANK)/views/views.txt

# Trial views of the placed bank, with an ideal clock, on which the slice is placed until
# the bank routes
abstract-bank: place-bank
	$(outputs) $(BANK)/l2c_bank.lef

bank_report = $(call orfs,l2c_bank) run RUN_SCRIPT=$(CURDIR)/flow/lib/stage_report.tcl RUN_LOG_NAME_STEM=$(3) \
	  L2C_REPORT_DB=$(1) L2C_PARASITICS=$(2) $(4) && \
	grep -v -e "^read_liberty" -e "STA-1140" -e "STA-1212" $(call logs,l2c_bank)/$(3).log > $@

# Starting utilization: the netlist as it enters placement, macros included, over the core
$(BANK)/floorplan.def: $(call results,l2c_bank)/2_floorplan.odb
	L2C_DB=$< L2C_DEF=$@ openroad -threads $(FLOW_THREADS) -no_splash -exit $(CURDIR)/flow/lib/write_def.tcl > $(@D)/floorplan_def.log 2>&1

$(BANK)/utilization.txt: $(BANK)/floorplan.def
	python3 scripts/check_utilization.py l2c_bank $< --limit 53 --pending signoff/pending --key bank_utilization --lef $(BANK_LEFS) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# CI's checks on the bank placed in detail, with the cells' legality and the macros' keep-outs
$(BANK)/place_check.txt: $(BANK)/place.odb
	$(call orfs,l2c_bank) run RUN_SCRIPT=$(CURDIR)/flow/lib/ci_check.tcl RUN_LOG_NAME_STEM=place_check \
	  L2C_CHECK_DB=$< L2C_CHECK_STAGE=detail L2C_PLACED_DEF=$(BANK)/place.def
	! grep -E "WARNING STA-[0-9]+.*(not found|matches nothing)" $(call logs,l2c_bank)/place_check.log
	python3 scripts/check_floorplan.py l2c_bank $(BANK)/place.def $(BANK_PLAN) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

$(BANK)/clock_tree.txt: $(call results,l2c_bank)/4_cts.odb
	cat $(call reports,l2c_bank)/4_clock_tree.txt $(call reports,l2c_bank)/4_clock_tree_repaired.txt > $@

# Timing after the tree on placed wires, after global routing on its routes, and extracted at the end
$(BANK)/cts_report.txt: $(call results,l2c_bank)/4_cts.odb
	$(call bank_report,$<,placement,cts_report)

$(BANK)/grt_report.txt: $(call results,l2c_bank)/5_1_grt.odb
	$(call bank_report,$<,global_routing,grt_report,L2C_ROUTE_RC=$(CURDIR)/flow/l2c_bank/route_rc.tcl)

$(BANK)/final_report.txt: $(BANK)/final.odb
	$(call bank_report,$<,extracted,final_report)

# Timing ECO on the routed bank, as the fill step of a flow variant of its own, whose final
# report and GDS then come from the stock steps. The default kind swaps threshold flavours and
# keeps every route (flow/l2c_bank/config.mk, L2C_ECO_MODE); BANK_ECO=0 takes the routed
# database as it is. The stage runs at the route step's thread count, since the route kind
# routes the bank again in full.
BANK_ECO ?= 1
bank_eco_results = $(FLOW_BUILD)/l2c_bank/orfs/results/asap7/l2c_bank/eco
bank_final = $(if $(filter 1,$(BANK_ECO)),$(bank_eco_results),$(call results,l2c_bank))

$(bank_eco_results)/6_final.odb: $(call results,l2c_bank)/6_final.odb $(CURDIR)/flow/l2c_bank/eco.tcl $(CURDIR)/flow/l2c_bank/eco_swap.tcl
	mkdir -p $(@D)
	cp $< $(@D)/6_0_eco_in.odb
	cp $(call results,l2c_bank)/6_final.spef $(@D)/6_0_eco_in.spef
	cp $(call results,l2c_bank)/6_final.sdc $(@D)/6_0_eco_in.sdc
	cp $(call results,l2c_bank)/6_final.sdc $(@D)/5_route.sdc
	$(call orfs_threads,l2c_bank,$(BANK_ROUTE_THREADS)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/l2c_bank/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(if $(filter route,$(L2C_ECO_MODE)),,$(call orfs,l2c_bank) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/l2c_bank/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_eco_swap)
	$(call orfs,l2c_bank) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	$(call stamp,l2c_bank,eco)

$(bank_eco_results)/6_final.gds: $(bank_eco_results)/6_final.odb

$(BANK)/final.odb: $(bank_final)/6_final.odb
	cp $< $@

$(BANK)/final.gds: $(bank_final)/6_final.gds
	cp $< $@

# Every scan flop is on exactly one chain of the final database; the list is for the shift simulation.
$(BANK)/scan_chains.txt: $(BANK)/final.odb
	L2C_ROOT=$(CURDIR) L2C_DB=$< L2C_CHAINS=$@ openroad -threads $(FLOW_THREADS) -no_splash -exit \
	  $(CURDIR)/flow/l2c_bank/scan_check.tcl > $(@D)/scan_check.log 2>&1 || { tail -25 $(@D)/scan_check.log; exit 1; }
	grep "^scan chains:" $(@D)/scan_check.log

$(FLOW_BUILD)/%/route.png: $(FLOW_BUILD)/%/final.odb
	QT_QPA_PLATFORM=offscreen L2C_PICTURE_DB=$< L2C_PICTURE=$@ L2C_PICTURE_ROUTED=1 \
	  openroad -threads $(FLOW_THREADS) -no_splash -exit $(CURDIR)/flow/lib/picture.tcl > $(@D)/route_picture.log 2>&1

# Each corner's view comes from a session of its own; the LEF is written with the slow one.
bank_views = for corner in slow fast typical; do \
	  $(call orfs,l2c_bank) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(2)_$$corner \
	    L2C_CORNER=$$corner L2C_VIEWS=$(@D) L2C_ABSTRACT_DB=$(1) L2C_ABSTRACT_STAGE=$(2) || exit 1; \
	done

$(BANK)/l2c_bank.lef: $(BANK)/place.odb
	$(call bank_views,$<,placed)
	$(call stamp,l2c_bank,placed_views)

# Views of the bank's tree, on which the slice's tree can be built before the bank routes
$(BANK)/cts_views/l2c_bank.lef: $(call results,l2c_bank)/4_cts.odb
	mkdir -p $(@D)
	$(call bank_views,$<,tree)
	$(call stamp,l2c_bank,tree_views)

$(BANK)/views/l2c_bank.lef: $(BANK)/final.odb
	mkdir -p $(@D)
	$(call bank_views,$<,routed)
	$(call stamp,l2c_bank,routed_views)

# The fast view must carry the fast corner's clock-to-output.
$(BANK)/views/views.txt: $(BANK)/views/l2c_bank.lef
	python3 scripts/check_views.py $(@D)/l2c_bank_slow.lib $(@D)/l2c_bank_typical.lib $(@D)/l2c_bank_fast.lib > $@.tmp \
	  || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# l2c_slice, on the placed bank's views, or on those that BANK_VIEWS names
synth-slice: $(if $(BANK_VIEWS),,abstract-bank)
	$(call orfs_stage,l2c_slice,synth,synth)
	$(outputs) $(SLICE)/synth.v $(SLICE)/cells_per_unit.txt

place-slice: synth-slice
	$(call orfs_stage,l2c_slice,place,place)
	$(outputs) $(SLICE)/place_report.txt $(SLICE)/paths.txt $(SLICE)/place.png $(SLICE)/channels.txt

cts-slice: place-slice
	$(call orfs_stage,l2c_slice,cts,cts)
	$(outputs) $(SLICE)/clock_slow.txt $(SLICE)/clock_fast.txt

# global route alone, to judge a run before its detailed route
grt-slice: cts-slice
	$(call orfs_stage,l2c_slice,grt,grt)

route-slice: grt-slice
	$(call orfs_stage,l2c_slice,route,route)

final-slice: route-slice
	$(call orfs_stage,l2c_slice,final,finish)
	$(outputs) $(SLICE)/final.odb $(SLICE)/final.gds $(SLICE)/scan_chains.txt $(SLICE)/route.png

# clock arrivals at the top's flops, tag macros and bank pins, one corner a session
$(SLICE)/clock_%.txt: $(call results,l2c_slice)/4_cts.odb
	$(call orfs,l2c_slice) run RUN_SCRIPT=$(CURDIR)/flow/l2c_slice/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$* \
	  L2C_CORNER=$* L2C_DB=$<
	sed -n '/^clock arrivals/,$$p' $(call logs,l2c_slice)/clock_report_$*.log > $@

$(SLICE)/final.odb: $(call results,l2c_slice)/6_final.odb
	cp $< $@

$(SLICE)/final.gds: $(call results,l2c_slice)/6_final.gds
	cp $< $@

# all 40 chains, the banks' as their pins, for the shift simulation
$(SLICE)/scan_chains.txt: $(SLICE)/final.odb
	L2C_ROOT=$(CURDIR) L2C_DB=$< L2C_CHAINS=$@ openroad -threads $(FLOW_THREADS) -no_splash -exit \
	  $(CURDIR)/flow/l2c_slice/scan_chains.tcl > $(@D)/scan_chains.log 2>&1 || { tail -25 $(@D)/scan_chains.log; exit 1; }
	grep -e "^scan chains:" -e "^scan:" $(@D)/scan_chains.log

# Channels between the banks may hold buffers and taps of the top, and no other cell.
$(SLICE)/channels.txt: $(SLICE)/place.odb
	L2C_ROOT=$(CURDIR) L2C_PLACED_DB=$< openroad -threads $(FLOW_THREADS) -no_splash -exit \
	  $(CURDIR)/flow/l2c_slice/channel_check.tcl > $(@D)/channels.log 2>&1 || { cat $(@D)/channels.log; exit 1; }
	grep -q "^channel check: clean" $(@D)/channels.log
	cp $(@D)/channels.log $@

# outputs of either level
define level_outputs
$(FLOW_BUILD)/$(1)/synth.v: $(call results,$(1))/1_2_yosys.v
	cp $$< $$@

$(FLOW_BUILD)/$(1)/cells_per_unit.txt: $(call reports,$(1))/synth_stat.txt
	python3 scripts/cells_per_unit.py $$< | tee $$@

$(FLOW_BUILD)/$(1)/place.odb: $(call results,$(1))/3_place.odb
	cp $$< $$@

$(FLOW_BUILD)/$(1)/place_report.txt: $(FLOW_BUILD)/$(1)/place.odb
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/place_report.tcl RUN_LOG_NAME_STEM=place_report
	cp $(call logs,$(1))/place_report.log $$@

$(FLOW_BUILD)/$(1)/paths.txt: $(FLOW_BUILD)/$(1)/place.odb
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/path_summary.tcl RUN_LOG_NAME_STEM=path_summary
	grep -v -e "^read_liberty" -e "STA-1140" -e "STA-1212" $(call logs,$(1))/path_summary.log > $$@

# placement density and congestion pictures, rendered without a display
$(FLOW_BUILD)/$(1)/place.png: $(FLOW_BUILD)/$(1)/place.odb
	QT_QPA_PLATFORM=offscreen L2C_PICTURE_DB=$$< L2C_PICTURE=$$@ L2C_CONGESTION_PICTURE=$$(@D)/congestion.png \
	  openroad -threads $(FLOW_THREADS) -no_splash -exit $(CURDIR)/flow/lib/picture.tcl > $$(@D)/picture.log 2>&1
endef
$(foreach level,l2c_bank l2c_slice,$(eval $(call level_outputs,$(level))))

# CI: the bank from RTL through global placement, where its scan chains are stitched, at a fixed
# thread count, then the checks on that database, without the timing reports and pictures. The
# floorplan check must also fail on a copy of the DEF with one data macro turned round. Legality
# and the macros' keep-outs wait for detailed placement (place_check.txt). The slice's synthesis
# in CI reads the views of this placement (BANK_VIEWS=$(BANK)/global_views).
BANK_LEFS = $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_LEF)/fakeram_256x128.lef
BANK_PLAN = --halo 2 --config flow/l2c_bank/config.mk --limits signoff/l2c_bank.limits.toml --lef $(BANK_LEFS)
bank_global_place = $(call results,l2c_bank)/3_3_place_gp.odb
ci-flow: FLOW_THREADS := 8
ci-flow: synth-bank
	$(call orfs_stage,l2c_bank,place,3_3_place_gp)
	$(outputs) $(BANK)/utilization.txt
	$(call orfs,l2c_bank) run RUN_SCRIPT=$(CURDIR)/flow/lib/ci_check.tcl RUN_LOG_NAME_STEM=ci_check \
	  L2C_CHECK_DB=$(bank_global_place) L2C_CHECK_STAGE=global L2C_PLACED_DEF=$(BANK)/global_place.def
	! grep -E "WARNING STA-[0-9]+.*(not found|matches nothing)" $(call logs,l2c_bank)/ci_check.log
	python3 scripts/check_floorplan.py l2c_bank $(BANK)/global_place.def $(BANK_PLAN) --global-placement
	sed -E '0,/(fakeram_256x128 \+ FIXED \([^)]*\)) FN ;/s//\1 N ;/' $(BANK)/global_place.def > $(BANK)/global_place_flipped.def
	! python3 scripts/check_floorplan.py l2c_bank $(BANK)/global_place_flipped.def $(BANK_PLAN) --global-placement
	$(outputs) $(BANK)/global_views/l2c_bank.lef
	$(call orfs,l2c_bank) elapsed

$(BANK)/global_views/l2c_bank.lef: $(bank_global_place)
	mkdir -p $(@D)
	$(call bank_views,$<,placed)

# What the stamps make of each stage, and (by hand, once) stamps for a build folder made before
# them from the sources as they are now
.PHONY: stamps-plan stamps-adopt
stamps-plan:
	@$(call stages,l2c_bank,plan) $(call orfs,l2c_bank)
	@$(call stages,l2c_slice,plan) $(call orfs,l2c_slice)

stamps-adopt:
	@$(call stages,l2c_bank,adopt) $(call orfs,l2c_bank)
	@$(call stages,l2c_slice,adopt) $(call orfs,l2c_slice)
