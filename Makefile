# Oshakati-TF build

LEVEL ?= seg_finder
NUM_CORES ?= 8
export NUM_CORES

export PROJECT_DIR := $(CURDIR)
export LEVEL_BUILD := $(PROJECT_DIR)/build/$(LEVEL)
export KIT_BUILD := $(PROJECT_DIR)/build/kit
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

.DEFAULT_GOAL := place
.PHONY: FORCE
# A recipe that fails leaves no target that a later make could take as done.
.DELETE_ON_ERROR:
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

upper = $(shell echo $(1) | tr a-z A-Z)

# Kit
export KIT_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
export KIT_SLOW_LIB = $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export KIT_FAST_LIB = $(KIT_CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export KIT_TYP_LIB = $(KIT_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export KIT_TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
export KIT_CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
export KIT_DONT_USE = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
export PYTHON_EXE ?= python3
# Extraction rules, %s standing for min, nom or max
export KIT_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.%s.calibre
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
export SRAM_LIBS = $(SRAM_MACROS:%=$(KIT_BUILD)/%.lib)
export SRAM_LEFS = $(SRAM_MACROS:%=$(KIT_BUILD)/%.lef)
export SRAM_GDS = $(SRAM_MACROS:%=$(SRAM_KIT)/gds/%.gds)

# Partition views that the top reads
PARTITION = seg_finder
PARTITION_VIEWS = $(PROJECT_DIR)/build/$(PARTITION)/abstract
export PARTITION_LEF = $(PARTITION_VIEWS)/$(PARTITION).lef
export PARTITION_SLOW_LIB = $(PARTITION_VIEWS)/$(PARTITION)_slow.lib
export PARTITION_FAST_LIB = $(PARTITION_VIEWS)/$(PARTITION)_fast.lib
export PARTITION_TYP_LIB = $(PARTITION_VIEWS)/$(PARTITION)_typ.lib
export PARTITION_GDS = $(PARTITION_VIEWS)/$(PARTITION).gds
ifneq ($(LEVEL),$(PARTITION))
LEVEL_INPUTS = $(PARTITION_LEF) $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB) $(PARTITION_TYP_LIB) \
  $(SRAM_LIBS) $(SRAM_LEFS)
endif

# Budgeted models of the partition that the top's flow times beside its views
# Each corner's model is its view with every port's arcs set from the function-mode budgets,
# counted from the clock pin plus the mean insertion of the routed partition at that corner.
BUDGET_MODELS = $(PROJECT_DIR)/build/$(PARTITION)/budget
export BUDGET_LIB_slow = $(BUDGET_MODELS)/$(PARTITION)_budget_slow.lib
export BUDGET_LIB_fast = $(BUDGET_MODELS)/$(PARTITION)_budget_fast.lib
PARTITION_ROUTED = $(PROJECT_DIR)/build/$(PARTITION)/results/$(PLATFORM)/$(PARTITION)/base/6_final.odb
BUDGET_PERIOD = 12.475
# Planned clock latency at a partition's clock pin: the mean arrival at its registers less its
# insertion, 4.9 and 1.8 ns less 1.9 and 0.7 ns at ss and ff in release 2.0's flat timing.
BUDGET_PIN_LATENCY_slow = 3.0
BUDGET_PIN_LATENCY_fast = 1.1
# The hits reach the partitions straight from the top's ports.
BUDGET_PORT_GROUPS = hits
.PRECIOUS: $(BUDGET_MODELS)/insertion_%.txt

CONFIG = $(PROJECT_DIR)/flow/$(LEVEL)/config.mk
include $(CONFIG)

# Makes of a level started from this one
# A level's configuration exports its settings, and a make of another level started from here
# would inherit those that its own configuration leaves unset: the partition's supply check hook
# and clock buffer list reached the top's build so. Each such make starts without them.
CONFIG_VARIABLES := $(shell sed -n 's/^export \([A-Za-z0-9_]*\).*=.*/\1/p' $(CONFIG))
level_make = env $(CONFIG_VARIABLES:%=-u %) $(MAKE)

RESULTS = $(LEVEL_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/base
STAMPS = $(LEVEL_BUILD)/stamps

# Layout variant that the views, reports and checks read
# base is the layout that the stages build (release 1.0); a release ECO writes a variant of
# its own from it.
TOP_VARIANT ?= base
VARIANT = $(if $(filter $(PARTITION),$(LEVEL)),base,$(TOP_VARIANT))
VARIANT_SUFFIX = $(if $(filter base,$(VARIANT)),,_$(VARIANT))
LAYOUT_RESULTS = $(LEVEL_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(VARIANT)
include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/tools/checks.mk
include $(PROJECT_DIR)/tools/release_lockstep.mk
include $(PROJECT_DIR)/tools/release_equivalence.mk
include $(PROJECT_DIR)/tools/top_mutant_lockstep.mk

# Call the flow's do- targets, which run a stage from the saved database of the one
# before without looking at dates, so that this file alone decides what is out of date.
ORFS = cd $(LEVEL_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(LEVEL_BUILD) OPENROAD_EXE=$(PNR_EXE)

# Stage inputs
# A stage runs again when the content of its inputs changes, not their dates: each
# stage depends on a list of input hashes that is rewritten only when it differs.
hooks = $(wildcard $(foreach name,$(1),$($(name))))
# Scripts that a hook sources
SOURCED_HOOKS = $(LEVEL_DIR)/hit_buffers.tcl $(LEVEL_DIR)/hit_delays.tcl $(PROJECT_DIR)/flow/common/spares.tcl
SYNTH_INPUTS = $(VERILOG_FILES) $(wildcard $(PROJECT_DIR)/constraints/$(LEVEL)/*) \
  $(PROJECT_DIR)/tools/synth.tcl $(CONFIG) $(LEVEL_INPUTS)
FLOORPLAN_INPUTS = $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc $(CONFIG) \
  $(call hooks,LAYER_PARASITICS_FILE PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL IO_CONSTRAINTS FOOTPRINT_TCL \
    MACRO_PLACEMENT_TCL PRE_MACRO_PLACE_TCL POST_MACRO_PLACE_TCL TAPCELL_TCL \
    PRE_TAPCELL_TCL POST_TAPCELL_TCL PDN_TCL PRE_PDN_TCL POST_PDN_TCL)
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(CONFIG) \
  $(call hooks,PRE_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL \
    PRE_IO_PLACEMENT_TCL POST_IO_PLACEMENT_TCL PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL \
    PRE_RESIZE_TCL POST_RESIZE_TCL PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL) $(wildcard $(SOURCED_HOOKS))
LEVEL_BUDGET_INPUTS = $(if $(BUDGET_SCENES),$(BUDGET_LIB_slow) $(BUDGET_LIB_fast) $(BUDGET_SCENES))
CTS_INPUTS = $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(CONFIG) $(wildcard $(PROJECT_DIR)/constraints/$(LEVEL)/*) \
  $(call hooks,PRE_CTS_TCL POST_CTS_TCL) $(LEVEL_BUDGET_INPUTS)
ROUTE_INPUTS = $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(CONFIG) \
  $(call hooks,FASTROUTE_TCL PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL PRE_DETAIL_ROUTE_TCL \
    POST_DETAIL_ROUTE_TCL PRE_FILLCELL_TCL POST_FILLCELL_TCL) $(LEVEL_BUDGET_INPUTS)
EXTRACT_INPUTS = $(PROJECT_DIR)/flow/common/signoff_timing.tcl $(PROJECT_DIR)/scripts/extract_parasitics.tcl
ECO_INPUTS = $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(CONFIG) $(wildcard $(PROJECT_DIR)/constraints/$(LEVEL)/*) \
  $(call hooks,ECO_TCL PRE_DETAIL_PLACE_TCL) $(EXTRACT_INPUTS) $(LEVEL_BUDGET_INPUTS)
FINAL_INPUTS = $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco.sdc \
  $(CONFIG) $(PROJECT_DIR)/flow/common/final_report.tcl $(EXTRACT_INPUTS)

define stage_hash
$(STAMPS)/$(1).sha256: $$($(2)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$($(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(LEVEL) $(1): inputs changed"; fi
endef
$(foreach stage,synth floorplan place cts route eco final,$(eval $(call stage_hash,$(stage),$(shell echo $(stage) | tr a-z A-Z)_INPUTS)))

# Synthesis
.PHONY: synth redo-synth
synth: $(RESULTS)/1_synth.odb

$(SYNTH_NETLIST_FILES): $(STAMPS)/synth.sha256
	$(run_synthesis)

# The flow reads the functional constraints with the scan enable left free.
$(RESULTS)/1_synth.odb: $(SYNTH_NETLIST_FILES)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST_FILES) $(RESULTS)/1_2_yosys.v
	printf 'set ::scan_shift_paths 1\nsource %s\n' $(SDC_FILE) > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

redo-synth:
	rm -f $(STAMPS)/synth.sha256
	$(MAKE) synth

# Layout stages
.PHONY: floorplan place cts route eco final redo-floorplan redo-place redo-cts redo-route redo-eco redo-final
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
eco: $(RESULTS)/5_4_eco.odb
final: $(RESULTS)/6_final.gds

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(ORFS) do-floorplan

$(RESULTS)/1_synth.sdc: $(RESULTS)/1_synth.odb
$(RESULTS)/2_floorplan.sdc: $(RESULTS)/2_floorplan.odb
$(RESULTS)/3_place.sdc: $(RESULTS)/3_place.odb
$(RESULTS)/4_cts.sdc: $(RESULTS)/4_cts.odb
$(RESULTS)/5_route.sdc: $(RESULTS)/5_route.odb

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha256
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha256
	$(ORFS) do-cts

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha256
	$(ORFS) do-route

# A level with an ECO script repairs the routed database in a stage of its own, whose
# result takes the place of the flow's fill step.
$(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco.sdc &: $(STAMPS)/eco.sha256
	$(ORFS) run RUN_SCRIPT=$(ECO_TCL) RUN_LOG_NAME_STEM=5_4_eco

# The final report times the layout on sign-off's extraction, in place of the flow's own.
FINAL_RESULTS = $(foreach type,gds odb def v sdc,$(RESULTS)/6_final.$(type))
$(FINAL_RESULTS) &: $(STAMPS)/final.sha256
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_final.sdc
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/final_report.tcl RUN_LOG_NAME_STEM=6_report
	$(ORFS) do-gds

redo-floorplan redo-place redo-cts redo-route redo-eco redo-final: redo-%:
	rm -f $(STAMPS)/$*.sha256
	$(MAKE) $*

# Views of the partition for the top, one session a corner
# They are taken from the routed database if it stands when make starts, else from the
# placement. Their checks take the derates of the level's constraints, so they follow those too.
ifndef ABSTRACT_SOURCE
ABSTRACT_SOURCE := $(if $(wildcard $(LAYOUT_RESULTS)/6_final.odb),6_final,3_place)
endif
ABSTRACT = $(LEVEL_BUILD)/abstract$(VARIANT_SUFFIX)
ROUTED_SOURCE = $(filter 5_route 5_4_eco 6_final,$(ABSTRACT_SOURCE))
.PHONY: abstract
abstract: $(ABSTRACT)/$(DESIGN_NAME).lef $(foreach corner,slow fast typ,$(ABSTRACT)/$(DESIGN_NAME)_$(corner).lib) \
  $(if $(ROUTED_SOURCE),$(ABSTRACT)/$(DESIGN_NAME).gds $(ABSTRACT)/$(DESIGN_NAME).v \
    $(foreach corner,slow fast typ,$(ABSTRACT)/$(DESIGN_NAME)_$(corner).spef))

$(ABSTRACT)/$(DESIGN_NAME)_slow.lib: KIT_LIB = $(KIT_SLOW_LIB)
$(ABSTRACT)/$(DESIGN_NAME)_fast.lib: KIT_LIB = $(KIT_FAST_LIB)
$(ABSTRACT)/$(DESIGN_NAME)_typ.lib: KIT_LIB = $(KIT_TYP_LIB)
$(ABSTRACT)/$(DESIGN_NAME)_%.lib: $(LAYOUT_RESULTS)/$(ABSTRACT_SOURCE).odb $(PROJECT_DIR)/flow/common/abstract.tcl \
  $(wildcard $(PROJECT_DIR)/constraints/$(LEVEL)/*) $(if $(ROUTED_SOURCE),$(ABSTRACT)/$(DESIGN_NAME)_%.spef)
	mkdir -p $(@D)
	ODB_FILE=$< KIT_LIB=$(KIT_LIB) MACRO_LIBS="$(if $(IS_TOP),$(SRAM_LIBS) $(PARTITION_VIEWS)/$(PARTITION)_$*.lib)" CORNER=$* OUT_FILE=$@ LEF_FILE=$(if $(filter slow,$*),$(ABSTRACT)/$(DESIGN_NAME).lef) \
	  SPEF_FILE=$(if $(ROUTED_SOURCE),$(ABSTRACT)/$(DESIGN_NAME)_$*.spef) \
	  CLOCK_TREE=$(if $(filter 4_% 5_% 6_%,$(ABSTRACT_SOURCE)),1,0) \
	  $(PNR) $(PROJECT_DIR)/flow/common/abstract.tcl

$(ABSTRACT)/$(DESIGN_NAME).lef: $(ABSTRACT)/$(DESIGN_NAME)_slow.lib

# Parasitics of the routed layout at each corner, extracted as sign-off extracts them
ABSTRACT_SPEF = $(foreach corner,slow fast typ,$(ABSTRACT)/$(DESIGN_NAME)_$(corner).spef)
$(ABSTRACT_SPEF) &: $(LAYOUT_RESULTS)/$(ABSTRACT_SOURCE).odb $(EXTRACT_INPUTS)
	mkdir -p $(ABSTRACT)
	ODB_FILE=$< WORK_DIR=$(ABSTRACT)/extract OUT_PREFIX=$(ABSTRACT)/$(DESIGN_NAME) \
	  TECH_LEF=$(KIT_TECH_LEF) SC_LEF=$(KIT_CELL_LEF) \
	  $(PNR) $(PROJECT_DIR)/scripts/extract_parasitics.tcl > $(ABSTRACT)/extract.log 2>&1 \
	  || { tail -5 $(ABSTRACT)/extract.log; false; }

# Netlist and GDS of the routed layout
# The flow draws the pins on datatype 16 alone, where the top's wires would stop short of
# metal, so the hand-off copy draws them on 20 as well.
$(ABSTRACT)/$(DESIGN_NAME).v: $(LAYOUT_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(ABSTRACT)/$(DESIGN_NAME).gds: $(LAYOUT_RESULTS)/6_final.gds $(PROJECT_DIR)/flow/common/pin_metal.py
	mkdir -p $(@D)
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/common/pin_metal.py $< $@

# Hand-off views
# Each level's views stand in its abstract folder: LEF, GDS (the top's with the partitions and
# SRAMs merged), Liberty and SPEF at each corner, the netlist, and plain SDC for each mode as the
# timer reads it behind the built tree, with the budgets as numbers and no file sourced.
VIEW_MODES = $(basename $(notdir $(wildcard $(PROJECT_DIR)/constraints/$(LEVEL)/*.sdc)))
VIEW_SDC = $(VIEW_MODES:%=$(ABSTRACT)/$(DESIGN_NAME)_%.sdc)
# Listed misses of the bench
# Each run holds a case of an open fault and fails until the fault is mended, so it stays out of
# sign-off's runs. It runs on the bench binary of the top's last whole sign-off run.
BENCH_MISSES = misses
SIGNOFF_BENCH = $(PROJECT_DIR)/build/signoff/oshakati_tf/bench/obj/bench
.PHONY: bench-misses
bench-misses:
	@test -x $(SIGNOFF_BENCH) || { echo "BENCH MISSES FAIL: no bench at $(SIGNOFF_BENCH), run the top's sign-off first"; exit 1; }
	@failed=""; \
	for test in $(BENCH_MISSES); do \
	  log=$(PROJECT_DIR)/build/bench_misses_$$test.log; \
	  (cd $(PROJECT_DIR) && $(SIGNOFF_BENCH) +test=$$test +period_ns=12.475) > $$log 2>&1; \
	  grep -E "ERROR|BENCH (PASS|FAIL)" $$log; \
	  grep -q "^BENCH PASS" $$log || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "BENCH MISSES FAIL:$$failed still fail"; exit 1; fi; \
	echo "BENCH MISSES PASS: every listed miss now passes"

.PHONY: views level-views
views:
	$(level_make) LEVEL=seg_finder level-views
	$(level_make) LEVEL=oshakati_tf level-views

level-views: abstract $(VIEW_SDC)

$(ABSTRACT)/$(DESIGN_NAME)_%.sdc: $(LAYOUT_RESULTS)/6_final.odb $(ABSTRACT)/$(DESIGN_NAME)_slow.spef \
  $(PROJECT_DIR)/flow/common/write_sdc.tcl $(wildcard $(PROJECT_DIR)/constraints/$(LEVEL)/*)
	mkdir -p $(@D)
	ODB_FILE=$< SPEF_FILE=$(ABSTRACT)/$(DESIGN_NAME)_slow.spef LIB_FILES="$(SLOW_LIB_FILES)" \
	  SDC_FILE=$(PROJECT_DIR)/constraints/$(LEVEL)/$*.sdc MODE=$* OUT_FILE=$@ \
	  $(PNR) $(PROJECT_DIR)/flow/common/write_sdc.tcl

# Routed timing, one session a mode and corner
TIMING = $(LEVEL_BUILD)/timing$(VARIANT_SUFFIX)
TIMING_MODES = $(basename $(notdir $(wildcard $(PROJECT_DIR)/constraints/$(LEVEL)/*.sdc)))
CORNER_LIBS_slow = $(SLOW_LIB_FILES)
CORNER_LIBS_fast = $(FAST_LIB_FILES)
.PHONY: timing
timing: $(foreach mode,$(TIMING_MODES),$(foreach corner,slow fast,$(TIMING)/$(mode)_$(corner).rpt))

define timing_report
$(TIMING)/$(1)_$(2).rpt: $(LAYOUT_RESULTS)/6_final.odb $(ABSTRACT)/$(DESIGN_NAME)_$(2).spef \
  $(PROJECT_DIR)/flow/common/routed_timing.tcl $(wildcard $(PROJECT_DIR)/constraints/$(LEVEL)/*)
	mkdir -p $$(@D)
	ODB_FILE=$$< SPEF_FILE=$(ABSTRACT)/$(DESIGN_NAME)_$(2).spef LIB_FILES="$(CORNER_LIBS_$(2))" \
	  SDC_FILE=$(PROJECT_DIR)/constraints/$(LEVEL)/$(1).sdc MODE=$(1) CORNER=$(2) \
	  $(PNR) $(PROJECT_DIR)/flow/common/routed_timing.tcl > $$@
	grep -E '^(Corner|worst slack|tns)' $$@
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,slow fast,$(eval $(call timing_report,$(mode),$(corner)))))

# Partition views for the top
# The partition's make starts without the variables that this level's configuration
# exported, so that none of the top's settings or hooks leak into it.
ifneq ($(LEVEL),$(PARTITION))
LEVEL_VARIABLES = $(shell sed -n 's/^export \([A-Za-z0-9_]*\).*=.*/\1/p' $(CONFIG))
$(PARTITION_LEF) $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB) $(PARTITION_TYP_LIB) &:
	env $(LEVEL_VARIABLES:%=-u %) $(MAKE) LEVEL=$(PARTITION) abstract
endif

# Budgeted models of the partition
$(BUDGET_MODELS)/insertion_%.txt: $(PARTITION_ROUTED) $(PARTITION_VIEWS)/$(PARTITION)_%.spef \
  $(PROJECT_DIR)/scripts/partition_insertion.tcl
	mkdir -p $(@D)
	LEF_FILES="$(KIT_TECH_LEF) $(KIT_CELL_LEF)" LIB_FILES=$(KIT_$(call upper,$*)_LIB) ODB_FILE=$< \
	  SPEF_FILE=$(PARTITION_VIEWS)/$(PARTITION)_$*.spef CORNER=$* OUT_FILE=$@ \
	  $(PNR) $(PROJECT_DIR)/scripts/partition_insertion.tcl | grep 'Partition insertion'

$(BUDGET_MODELS)/$(PARTITION)_budget_%.lib: $(PARTITION_VIEWS)/$(PARTITION)_%.lib $(BUDGET_MODELS)/insertion_%.txt \
  $(PROJECT_DIR)/constraints/$(PARTITION)/budgets.csv $(PROJECT_DIR)/scripts/budget_model.py
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/budget_model.py $< --budgets $(PROJECT_DIR)/constraints/$(PARTITION)/budgets.csv \
	  --mode func --period $(BUDGET_PERIOD) --insertion $$(cat $(BUDGET_MODELS)/insertion_$*.txt) \
	  --pin-latency $(BUDGET_PIN_LATENCY_$*) --port-groups $(BUDGET_PORT_GROUPS) \
	  --name $(PARTITION)_budget_$* -o $@

# Layout picture
PICTURE_STAGE ?= 3_place
.PHONY: picture
picture: $(LEVEL_BUILD)/$(PICTURE_STAGE)$(VARIANT_SUFFIX).png

$(LEVEL_BUILD)/%$(VARIANT_SUFFIX).png: $(LAYOUT_RESULTS)/%.def $(PROJECT_DIR)/flow/common/picture.tcl
	DEF_FILE=$< OUT_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash $(PROJECT_DIR)/flow/common/picture.tcl

# The routed picture for the documents is kept small by a palette of 16 colours.
.PHONY: doc-picture
doc-picture: $(PROJECT_DIR)/doc/$(DESIGN_NAME)_layout.png

$(PROJECT_DIR)/doc/$(DESIGN_NAME)_layout.png: $(LEVEL_BUILD)/6_final$(VARIANT_SUFFIX).png
	convert $< -resize 400x -colors 16 PNG8:$@

$(LAYOUT_RESULTS)/%.def: $(LAYOUT_RESULTS)/%.odb
	ODB_FILE=$< OUT_FILE=$@ $(PNR) $(PROJECT_DIR)/flow/common/write_def.tcl

# SRAM views at run time
# The kit's limit of 0.04 ns on address and mask pins binds no cell at the slow corner,
# so the flow and the own checks read a copy that sets 0.15 ns there. The timer takes a
# transition limit only on clocks, ports or the whole design, so the SDC cannot. Sign-off
# reads the kit's own view and lists these pins as exceptions.
# The copies also depend on this file, since a copy made by an older rule would otherwise stay.
$(KIT_BUILD)/%.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib $(PROJECT_DIR)/Makefile
	mkdir -p $(@D)
	sed 's/max_transition *: *0\.04 *;/max_transition : 0.15 ;/' $< > $@

# The kit's LEFs carry no antenna values, so the router would not protect these pins.
$(KIT_BUILD)/%.lef: $(SRAM_KIT)/lef/%.lef $(PROJECT_DIR)/Makefile
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

.PHONY: kit
kit: $(SRAM_LIBS) $(SRAM_LEFS)

# Generated sign-off configuration of the partition
# The committed copies in signoff/ must equal these, which sign-off's rebuilt check holds.
# The feed points come from the top's floorplan, where its met5 straps cross the partition.
GENERATED = $(PROJECT_DIR)/build/$(PARTITION)/generated
TOP_FLOORPLAN = $(PROJECT_DIR)/build/oshakati_tf/results/sky130hd/oshakati_tf/base/2_floorplan.odb
.PHONY: generated refresh-generated
generated: $(GENERATED)/$(PARTITION).budgets.toml $(GENERATED)/$(PARTITION).feeds.toml

$(GENERATED)/$(PARTITION).budgets.toml: $(PROJECT_DIR)/constraints/$(PARTITION)/budgets.csv $(PROJECT_DIR)/scripts/budget_limits.tcl
	mkdir -p $(@D)
	tclsh $(PROJECT_DIR)/scripts/budget_limits.tcl $< $@

$(GENERATED)/$(PARTITION).feeds.toml: $(TOP_FLOORPLAN) $(PROJECT_DIR)/scripts/partition_feeds.tcl
	mkdir -p $(@D)
	ODB_FILE=$< PARTITION=$(PARTITION) OUT_FILE=$@ $(PNR) $(PROJECT_DIR)/scripts/partition_feeds.tcl

refresh-generated: generated
	cp $(GENERATED)/$(PARTITION).budgets.toml $(GENERATED)/$(PARTITION).feeds.toml $(PROJECT_DIR)/signoff/

# Early sign-off of the placed layout
SIGNOFF_CONFIG ?= $(PROJECT_DIR)/signoff/$(LEVEL).toml
.PHONY: early
early: $(RESULTS)/3_place.def
	cd $(PROJECT_DIR) && signoff run $(SIGNOFF_CONFIG) --early $< --out $(LEVEL_BUILD)/early

# Continuous integration of the partition
# Each step prints its time, since the whole run aims at 20 minutes.
timed = start=$$(date +%s); $(1); status=$$?; echo "CI $(2): $$(($$(date +%s) - start)) s, exit $$status"; exit $$status
.PHONY: ci-seg_finder
ci-seg_finder:
	@$(call timed,$(level_make) LEVEL=seg_finder place,placement)
	@$(call timed,$(level_make) LEVEL=seg_finder equivalence,equivalence)
	@$(call timed,$(level_make) LEVEL=seg_finder equivalence EQUIV_STAGE=1_synth EQUIV_CONTROL_RULE=on EQUIV_NAME=equivalence_synth,equivalence of the synthesized netlist with the control rule)
	@$(call timed,$(level_make) LEVEL=seg_finder early,early sign-off)

# Floorplan and scan check of the placed level
.PHONY: floorplan-check floorplan-check-test
floorplan-check: $(RESULTS)/3_place.def
	LEVEL=$(LEVEL) DEF_FILE=$< CONFIG=$(CONFIG) \
	  LEF_FILES="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(ADDITIONAL_LEFS)" \
	  openroad -exit -no_init -no_splash $(PROJECT_DIR)/scripts/check_floorplan.tcl

floorplan-check-test:
	bash $(PROJECT_DIR)/tests/check_floorplan_bad.sh

# Continuous integration
# Function checks of both levels, both levels through placement with the partition's
# equivalence, the early sign-off of each placed level and the floorplan, table port and view
# OCV checks.
.PHONY: ci ci-function ci-top
ci: ci-function ci-seg_finder ci-top
	@$(call timed,$(MAKE) generated && signoff run signoff/seg_finder.toml --only rebuilt --out build/ci/seg_finder_rebuilt,generated sign-off configuration)
	@$(call timed,$(level_make) LEVEL=seg_finder floorplan-check,partition floorplan check)
	@$(call timed,$(level_make) LEVEL=oshakati_tf floorplan-check,top floorplan check)
	@$(call timed,$(MAKE) floorplan-check-test,floorplan check on planted faults)
	@$(call timed,$(MAKE) table-port-check,table port check)
	@$(call timed,$(MAKE) table-port-check-test,table port check on a planted fault)
	@$(call timed,$(MAKE) view-ocv-check,view OCV check)
	@$(call timed,$(MAKE) view-ocv-check-test,view OCV check on views without derates)

ci-function:
	@$(call timed,signoff run signoff/oshakati_tf.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out build/ci/oshakati_tf,top function)
	@$(call timed,signoff run signoff/seg_finder.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out build/ci/seg_finder,partition function)

ci-top:
	@$(call timed,$(level_make) LEVEL=oshakati_tf place,top placement)
	@$(call timed,$(level_make) LEVEL=oshakati_tf early,top early sign-off)

# Whole sign-off of every level
# Builds both levels to GDS, the partition first since the top reads its views, and the
# generated sign-off configuration. It then runs the sign-off command on each level, the own
# checks on the routed layouts and the hand-off views, goes on past a failed check so that every
# result is seen, and fails at the end if any did. SIGNOFF_FLAGS=--release runs the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 6
.PHONY: signoff layouts
layouts:
	$(level_make) LEVEL=seg_finder final
	$(level_make) LEVEL=seg_finder abstract
	$(level_make) LEVEL=oshakati_tf final
	$(MAKE) generated

signoff: layouts
	@failed=""; \
	signoff run signoff/seg_finder.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed seg_finder-signoff"; \
	signoff run signoff/oshakati_tf.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed oshakati_tf-signoff"; \
	$(level_make) LEVEL=seg_finder checks || failed="$$failed seg_finder-checks"; \
	$(level_make) LEVEL=oshakati_tf checks || failed="$$failed oshakati_tf-checks"; \
	$(MAKE) views || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF FAIL:$$failed"; exit 1; fi; \
	echo "MAKE SIGNOFF PASS: both levels signed off, own checks passed, views built"

# Releases 1.0, 1.1 and 1.2
# Their layouts are ECOs of the 1.0 layouts, built in a tree of their own whose make steps apply
# the patches of 1.1 and 1.2 to the 1.0 sources. That tree is the commit below. Each target
# exports it from the repository's history into build/release_1x/tree, once, and runs that
# tree's own target there; its sign-off checks the record against that tree's runs/signoff.csv.
# A clone without the commit (shallow, or an archive) stops here: clone in full.
RELEASE_1X_COMMIT = 7c993f221bea5e1a7e0f8d9a4ea40f8a930d14af
RELEASE_1X_TREE = $(PROJECT_DIR)/build/release_1x/tree
RELEASE_1X_TARGET_1.2 = signoff
RELEASE_1X_TARGET_1.1 = signoff-1.1
RELEASE_1X_TARGET_1.0 = signoff-1.0
.PHONY: release-1x-tree signoff-1.2 signoff-1.1 signoff-1.0
release-1x-tree:
	@commit=$$(git -C $(PROJECT_DIR) rev-parse --verify -q "$(RELEASE_1X_COMMIT)^{commit}") \
	  || { echo "RELEASE 1.X FAIL: this clone lacks commit $(RELEASE_1X_COMMIT), the build tree of releases 1.0 to 1.2; it needs a full clone"; exit 1; }; \
	if [ "$$(cat $(RELEASE_1X_TREE)/.commit 2>/dev/null)" != "$$commit" ]; then \
	  rm -rf $(RELEASE_1X_TREE) && mkdir -p $(RELEASE_1X_TREE) \
	  && git -C $(PROJECT_DIR) archive $$commit | tar -x -C $(RELEASE_1X_TREE) \
	  && echo $$commit > $(RELEASE_1X_TREE)/.commit && echo "Exported $$commit into $(RELEASE_1X_TREE)"; \
	else echo "Build tree of releases 1.x: $$commit in $(RELEASE_1X_TREE)"; fi

# The tree's make starts with a clean environment, so that no setting of this one reaches it.
signoff-1.2 signoff-1.1 signoff-1.0: signoff-%: release-1x-tree
	cd $(RELEASE_1X_TREE) && env -i PATH="$$PATH" HOME="$$HOME" $${TMPDIR:+TMPDIR="$$TMPDIR"} \
	  $(MAKE) $(RELEASE_1X_TARGET_$*) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" NUM_CORES=$(NUM_CORES)

# Release 2.0
# Release 2.0 is built again from its own commit, exported into build/release_2_0/tree like the
# 1.x tree, so that release 2.1 can be held against it. A clone without the commit stops here:
# clone in full. No lock stands beside that tree, so its sign-off reads lock as not applicable.
RELEASE_2_0_COMMIT = d7690854d67de2e7ffccb32a03be5a1ec747091f
RELEASE_2_0_TREE = $(PROJECT_DIR)/build/release_2_0/tree
.PHONY: release-2-0-tree release-2-0-layouts signoff-2.0
release-2-0-tree:
	@commit=$$(git -C $(PROJECT_DIR) rev-parse --verify -q "$(RELEASE_2_0_COMMIT)^{commit}") \
	  || { echo "RELEASE 2.0 FAIL: this clone lacks commit $(RELEASE_2_0_COMMIT), release 2.0; it needs a full clone"; exit 1; }; \
	if [ "$$(cat $(RELEASE_2_0_TREE)/.commit 2>/dev/null)" != "$$commit" ]; then \
	  rm -rf $(RELEASE_2_0_TREE) && mkdir -p $(RELEASE_2_0_TREE) \
	  && git -C $(PROJECT_DIR) archive $$commit | tar -x -C $(RELEASE_2_0_TREE) \
	  && echo $$commit > $(RELEASE_2_0_TREE)/.commit && echo "Exported $$commit into $(RELEASE_2_0_TREE)"; \
	else echo "Release 2.0: $$commit in $(RELEASE_2_0_TREE)"; fi

# Run the tree's make with a clean environment
signoff-2.0: release-2-0-tree
	cd $(RELEASE_2_0_TREE) && env -i PATH="$$PATH" HOME="$$HOME" $${TMPDIR:+TMPDIR="$$TMPDIR"} \
	  $(MAKE) signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" NUM_CORES=$(NUM_CORES)

release-2-0-layouts: release-2-0-tree
	cd $(RELEASE_2_0_TREE) && env -i PATH="$$PATH" HOME="$$HOME" $${TMPDIR:+TMPDIR="$$TMPDIR"} \
	  $(MAKE) layouts NUM_CORES=$(NUM_CORES)

# Equivalence with release 2.0
# It is included after the 2.0 tree's paths, which its prerequisites name.
include $(PROJECT_DIR)/tools/release_2_1_equivalence.mk
