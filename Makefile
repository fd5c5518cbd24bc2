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

# Call the flow's do- targets, which run a stage from the saved database of the one
# before without looking at dates, so that this file alone decides what is out of date.
ORFS = cd $(LEVEL_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(LEVEL_BUILD) OPENROAD_EXE=$(PNR_EXE)

# Stage inputs
# A stage runs again when the content of its inputs changes, not their dates: each
# stage depends on a list of input hashes that is rewritten only when it differs.
hooks = $(wildcard $(foreach name,$(1),$($(name))))
# Scripts that a hook sources
SOURCED_HOOKS = $(LEVEL_DIR)/hit_buffers.tcl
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
CTS_INPUTS = $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(CONFIG) $(wildcard $(PROJECT_DIR)/constraints/$(LEVEL)/*) \
  $(call hooks,PRE_CTS_TCL POST_CTS_TCL)
ROUTE_INPUTS = $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(CONFIG) \
  $(call hooks,FASTROUTE_TCL PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL PRE_DETAIL_ROUTE_TCL \
    POST_DETAIL_ROUTE_TCL PRE_FILLCELL_TCL POST_FILLCELL_TCL)
ECO_INPUTS = $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(CONFIG) $(wildcard $(PROJECT_DIR)/constraints/$(LEVEL)/*) \
  $(call hooks,ECO_TCL PRE_DETAIL_PLACE_TCL)
FINAL_INPUTS = $(if $(ECO_TCL),$(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco.sdc,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc) \
  $(CONFIG) $(call hooks,PRE_DENSITY_FILL_TCL POST_DENSITY_FILL_TCL PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL)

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

FINAL_RESULTS = $(foreach type,gds odb def v sdc,$(RESULTS)/6_final.$(type))
$(FINAL_RESULTS) &: $(STAMPS)/final.sha256
ifneq ($(ECO_TCL),)
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_final.sdc do-6_report do-gds
else
	$(ORFS) do-finish do-gds
endif

redo-floorplan redo-place redo-cts redo-route redo-eco redo-final: redo-%:
	rm -f $(STAMPS)/$*.sha256
	$(MAKE) $*

# Views of the partition for the top, one session a corner
# They are taken from the routed database if it stands when make starts, else from the
# placement.
ifndef ABSTRACT_SOURCE
ABSTRACT_SOURCE := $(if $(wildcard $(LAYOUT_RESULTS)/6_final.odb),6_final,3_place)
endif
ABSTRACT = $(LEVEL_BUILD)/abstract$(VARIANT_SUFFIX)
ROUTED_SOURCE = $(filter 5_route 5_4_eco 6_final,$(ABSTRACT_SOURCE))
CORNER_RC_slow = max
CORNER_RC_fast = min
CORNER_RC_typ = nom
.PHONY: abstract
abstract: $(ABSTRACT)/$(DESIGN_NAME).lef $(foreach corner,slow fast typ,$(ABSTRACT)/$(DESIGN_NAME)_$(corner).lib) \
  $(if $(ROUTED_SOURCE),$(ABSTRACT)/$(DESIGN_NAME).gds $(ABSTRACT)/$(DESIGN_NAME).v \
    $(foreach corner,slow fast typ,$(ABSTRACT)/$(DESIGN_NAME)_$(corner).spef))

$(ABSTRACT)/$(DESIGN_NAME)_slow.lib: KIT_LIB = $(KIT_SLOW_LIB)
$(ABSTRACT)/$(DESIGN_NAME)_fast.lib: KIT_LIB = $(KIT_FAST_LIB)
$(ABSTRACT)/$(DESIGN_NAME)_typ.lib: KIT_LIB = $(KIT_TYP_LIB)
$(ABSTRACT)/$(DESIGN_NAME)_%.lib: $(LAYOUT_RESULTS)/$(ABSTRACT_SOURCE).odb $(PROJECT_DIR)/flow/common/abstract.tcl \
  $(if $(ROUTED_SOURCE),$(ABSTRACT)/$(DESIGN_NAME)_%.spef)
	mkdir -p $(@D)
	ODB_FILE=$< KIT_LIB=$(KIT_LIB) MACRO_LIBS="$(if $(IS_TOP),$(SRAM_LIBS) $(PARTITION_VIEWS)/$(PARTITION)_$*.lib)" CORNER=$* OUT_FILE=$@ LEF_FILE=$(if $(filter slow,$*),$(ABSTRACT)/$(DESIGN_NAME).lef) \
	  SPEF_FILE=$(if $(ROUTED_SOURCE),$(ABSTRACT)/$(DESIGN_NAME)_$*.spef) \
	  CLOCK_TREE=$(if $(filter 4_% 5_% 6_%,$(ABSTRACT_SOURCE)),1,0) \
	  $(PNR) $(PROJECT_DIR)/flow/common/abstract.tcl

$(ABSTRACT)/$(DESIGN_NAME).lef: $(ABSTRACT)/$(DESIGN_NAME)_slow.lib

# Parasitics of the routed layout, from the kit's rules for each corner
$(ABSTRACT)/$(DESIGN_NAME)_%.spef: $(LAYOUT_RESULTS)/$(ABSTRACT_SOURCE).odb $(PROJECT_DIR)/flow/common/extract.tcl
	mkdir -p $(@D)
	ODB_FILE=$< RC_RULES=$(subst %s,$(CORNER_RC_$*),$(KIT_RC_RULES)) OUT_FILE=$@ \
	  $(PNR) $(PROJECT_DIR)/flow/common/extract.tcl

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

# Release 1.1
# A base-layer ECO of the routed 1.0 top. The RTL and bench changes stand as patches in
# eco/1.1, which are applied to a copy of the sources; the 1.0 sources and the stages that
# build the base layout stay as they are. The layout script starts from the routed base, and
# its result is the top's variant release_1_1.
RELEASE_NAME = release_1_1
RELEASE_DIR = $(PROJECT_DIR)/eco/1.1
RELEASE_BUILD = $(PROJECT_DIR)/build/$(RELEASE_NAME)
RELEASE_SOURCES = $(RELEASE_BUILD)/src
RELEASE_STAMPS = $(RELEASE_BUILD)/stamps
RELEASE_PATCHES = $(sort $(wildcard $(RELEASE_DIR)/*.patch))
RELEASE_SOURCE_FILES = $(sort $(shell find $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/model -type f)) $(RELEASE_PATCHES)

$(RELEASE_STAMPS)/sources.sha256: $(RELEASE_SOURCE_FILES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(RELEASE_SOURCE_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(RELEASE_NAME) sources: inputs changed"; fi

# Apply the patches to a copy of the sources
.PHONY: release-sources
release-sources: $(RELEASE_SOURCES)/.patched

$(RELEASE_SOURCES)/.patched: $(RELEASE_STAMPS)/sources.sha256
	rm -rf $(RELEASE_SOURCES)
	mkdir -p $(RELEASE_SOURCES)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/model $(RELEASE_SOURCES)/
	for patch in $(RELEASE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(RELEASE_SOURCES) < $$patch || exit 1; done
	touch $@

ifeq ($(LEVEL),oshakati_tf)
RELEASE_NETLIST = $(RELEASE_BUILD)/synth/$(DESIGN_NAME).v
RELEASE_DIFFERENCES = $(RELEASE_BUILD)/differences
RELEASE_RESULTS = $(LEVEL_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(RELEASE_NAME)
RELEASE_VERILOG := $(patsubst $(PROJECT_DIR)/rtl/%,$(RELEASE_SOURCES)/rtl/%,$(VERILOG_FILES))
RELEASE_SYNTH_INPUTS = $(RELEASE_SOURCE_FILES) $(wildcard $(PROJECT_DIR)/constraints/$(LEVEL)/*) \
  $(PROJECT_DIR)/tools/synth.tcl $(CONFIG) $(LEVEL_INPUTS)
RELEASE_ECO_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(SYNTH_NETLIST_FILES) $(RELEASE_NETLIST) \
  $(wildcard $(RELEASE_DIR)/*.tcl) $(PROJECT_DIR)/scripts/netlist_patch.py $(CONFIG) \
  $(wildcard $(PROJECT_DIR)/constraints/$(LEVEL)/*) $(LEVEL_DIR)/padding.tcl
RELEASE_FINAL_INPUTS = $(RELEASE_RESULTS)/6_1_fill.odb $(RELEASE_RESULTS)/6_1_fill.sdc $(CONFIG)
$(foreach stage,synth eco final,$(eval $(call stage_hash,$(RELEASE_NAME)_$(stage),RELEASE_$(shell echo $(stage) | tr a-z A-Z)_INPUTS)))

# Synthesize the changed RTL
$(RELEASE_NETLIST): SYNTH_OUT = $(RELEASE_BUILD)/synth
$(RELEASE_NETLIST): export VERILOG_FILES = $(RELEASE_VERILOG)
$(RELEASE_NETLIST): $(STAMPS)/$(RELEASE_NAME)_synth.sha256 $(RELEASE_SOURCES)/.patched
	$(run_synthesis)

# List the registers whose logic changed
# The list is written only once it is proved complete, so a failed step leaves nothing that make
# or the ECO stage could take for a result.
$(RELEASE_DIFFERENCES)/differences.json: $(SYNTH_NETLIST_FILES) $(RELEASE_NETLIST) \
  $(PROJECT_DIR)/tools/differences.py $(PROJECT_DIR)/scripts/cut_points.py
	$(call netlist_differences,$(realpath $(PROJECT_DIR)/build)/$(RELEASE_NAME)/differences,$(SYNTH_NETLIST_FILES),$(RELEASE_NETLIST),clk ctl_clk)

# The list on a bad input
# Allowed no round of proof, the step must fail and leave no list.
DIFFERENCES_TEST = $(RELEASE_BUILD)/differences_test
.PHONY: differences-test
differences-test: $(RELEASE_DIFFERENCES)/differences.json
	@rm -rf $(DIFFERENCES_TEST)
	@mkdir -p $(DIFFERENCES_TEST)
	@cp -r $(RELEASE_DIFFERENCES)/job.yaml $(RELEASE_DIFFERENCES)/in $(DIFFERENCES_TEST)/
	@if $(differences_driver) --dir $(realpath $(PROJECT_DIR)/build)/$(RELEASE_NAME)/differences_test --rounds 0 \
	  > $(DIFFERENCES_TEST)/driver.log 2>&1; then echo "FAIL: the list passed without a proof"; exit 1; fi
	@grep 'DIFFERENCES FAIL' $(DIFFERENCES_TEST)/driver.log
	@if [ -e $(DIFFERENCES_TEST)/differences.json ]; then echo "FAIL: the failed step left a list"; exit 1; fi
	@echo "PASS: the step refused a list without a proof of completeness and left none"

# Patch the routed base
# The stage reads the base's final database under a name of its own, so that the flow's
# steps of the variant never take it for their own result.
RELEASE_ECO = export ECO_DIR=$(RELEASE_DIR) ECO_NETLIST=$(RELEASE_NETLIST) \
  ECO_DIFFERENCES=$(RELEASE_DIFFERENCES)/differences.json ECO_PREFIX=eco_1_1 ECO_STEM=5_9_eco \
  ECO_SETUP_MARGIN=0.1 ECO_PADDING_TCL=$(LEVEL_DIR)/padding.tcl PYTHON_EXE=$(PYTHON_EXE)
.PHONY: release-eco release-final
release-eco: $(RELEASE_RESULTS)/6_1_fill.odb
release-final: $(RELEASE_RESULTS)/6_final.gds

$(RELEASE_RESULTS)/6_1_fill.odb $(RELEASE_RESULTS)/6_1_fill.sdc &: $(STAMPS)/$(RELEASE_NAME)_eco.sha256 $(RELEASE_DIFFERENCES)/differences.json
	mkdir -p $(RELEASE_RESULTS)
	cp $(RESULTS)/6_final.odb $(RELEASE_RESULTS)/5_9_base.odb
	cp $(RESULTS)/6_final.sdc $(RELEASE_RESULTS)/5_9_base.sdc
	$(RELEASE_ECO); $(ORFS) FLOW_VARIANT=$(RELEASE_NAME) run RUN_SCRIPT=$(RELEASE_DIR)/layout.tcl RUN_LOG_NAME_STEM=5_9_eco

# Frozen table of the sign-off configuration
# The committed copy must equal this one, which sign-off's rebuilt check holds.
RELEASE_GENERATED = $(RELEASE_BUILD)/generated
RELEASE_FROZEN = $(RELEASE_GENERATED)/oshakati_tf_1_1.frozen.toml
.PHONY: release-generated
release-generated: $(RELEASE_FROZEN)

$(RELEASE_FROZEN): $(RELEASE_RESULTS)/6_1_fill.odb
	mkdir -p $(@D)
	{ echo "# Frozen layout of release 1.1, generated by make from the ECO stage's list of removed cells"; \
	  echo; \
	  echo "[frozen]"; \
	  echo 'start = "build/oshakati_tf/results/sky130hd/oshakati_tf/base/6_final.def"'; \
	  echo 'keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]'; \
	  echo 'reason = "the patch removes the logic of the old two-station pT field, which nothing reads once the changed registers take their new cones; the spare flip-flops are new registers whose clocks are tied low, which the clock tree check counts as added sinks"'; \
	  echo "except = ["; \
	  sed 's/\\/\\\\/g; s/^\([^ ]*\) .*/  "\1",/' $(RELEASE_RESULTS)/5_9_eco_removed.txt; \
	  grep '__df' $(RELEASE_RESULTS)/5_9_eco_spares.txt | sed 's/^\([^ ]*\) .*/  "\1",/'; \
	  echo "]"; } > $@

# The patch script on a bad input
# A list of differences cut short, as the checker writes it by default, must stop the script.
PATCH_TEST = $(RELEASE_BUILD)/patch_test
.PHONY: netlist-patch-test
netlist-patch-test: $(RELEASE_DIFFERENCES)/differences.json $(RELEASE_RESULTS)/6_1_fill.odb
	@mkdir -p $(PATCH_TEST)
	@$(PYTHON_EXE) -c "import json, sys; report = json.load(open(sys.argv[1])); \
	  report['diagnosis']['failing'] = report['diagnosis']['failing'][:16]; json.dump(report, open(sys.argv[2], 'w'))" \
	  $(RELEASE_DIFFERENCES)/differences.json $(PATCH_TEST)/report.json
	@if $(PYTHON_EXE) $(PROJECT_DIR)/scripts/netlist_patch.py --changed $(RELEASE_NETLIST) \
	  --differing $(PATCH_TEST)/report.json --layout $(RELEASE_RESULTS)/5_9_eco_layout.txt \
	  $(SLOW_LIB_FILES:%=--lib %) --out $(PATCH_TEST)/patch.tcl > $(PATCH_TEST)/patch.log 2>&1; then \
	  echo "FAIL: the patch script took a cut list of differences"; exit 1; fi
	@grep 'NETLIST PATCH FAIL' $(PATCH_TEST)/patch.log
	@echo "PASS: the patch script stopped on a cut list of differences"

# Two-station test of release 1.1 on both releases' synthesized netlists
# It must pass on the 1.1 netlist and fail on the 1.0 one, whose D5 field still takes shift 4.
TWOSTATION = $(RELEASE_BUILD)/twostation
.PHONY: twostation-check
twostation-check: $(SYNTH_NETLIST_FILES) $(RELEASE_NETLIST) $(RELEASE_SOURCES)/.patched
	@mkdir -p $(TWOSTATION)
	@echo "Running the two-station test on the 1.1 and the 1.0 netlist"
	@$(call netlist_bench,$(RELEASE_SOURCES),$(RELEASE_NETLIST),+test=twostation +period_ns=12.475,$(TWOSTATION)/release_1_1.log); \
	  $(call netlist_bench,$(RELEASE_SOURCES),$(SYNTH_NETLIST_FILES),+test=twostation +period_ns=12.475,$(TWOSTATION)/release_1_0.log); \
	  grep -m2 'ERROR two-station' $(TWOSTATION)/release_1_0.log | cut -c1-160; \
	  grep -h '^BENCH' $(TWOSTATION)/release_1_1.log $(TWOSTATION)/release_1_0.log; \
	  if grep -q '^BENCH PASS' $(TWOSTATION)/release_1_1.log && grep -q '^BENCH FAIL' $(TWOSTATION)/release_1_0.log \
	    && grep -q 'ERROR two-station tracks' $(TWOSTATION)/release_1_0.log; then \
	    echo "TWOSTATION CHECK PASS: the test passes on the 1.1 netlist and fails on the 1.0 netlist"; \
	  else echo "TWOSTATION CHECK FAIL"; exit 1; fi

RELEASE_FINAL = $(foreach type,gds odb def v sdc,$(RELEASE_RESULTS)/6_final.$(type))
$(RELEASE_FINAL) &: $(STAMPS)/$(RELEASE_NAME)_final.sha256
	cp $(RELEASE_RESULTS)/6_1_fill.sdc $(RELEASE_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(RELEASE_NAME) do-6_report do-gds
endif

# Release 1.2
# A metal-only ECO of the routed 1.1 top, which builds its logic from the spare gates that 1.1
# placed. The patches in eco/1.2 apply after those of eco/1.1, to a copy of the sources. The
# layout script starts from the final 1.1 top, and its result is the top's variant release_1_2.
METAL_NAME = release_1_2
METAL_DIR = $(PROJECT_DIR)/eco/1.2
METAL_BUILD = $(PROJECT_DIR)/build/$(METAL_NAME)
METAL_SOURCES = $(METAL_BUILD)/src
METAL_STAMPS = $(METAL_BUILD)/stamps
METAL_PATCHES = $(RELEASE_PATCHES) $(sort $(wildcard $(METAL_DIR)/*.patch))
METAL_SOURCE_FILES = $(RELEASE_SOURCE_FILES) $(sort $(wildcard $(METAL_DIR)/*.patch))

$(METAL_STAMPS)/sources.sha256: $(METAL_SOURCE_FILES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(METAL_SOURCE_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(METAL_NAME) sources: inputs changed"; fi

# Apply the patches of both releases to a copy of the sources
# These are the complete sources of release 1.2, which chip integration takes.
.PHONY: metal-sources
metal-sources: $(METAL_SOURCES)/.patched

$(METAL_SOURCES)/.patched: $(METAL_STAMPS)/sources.sha256
	rm -rf $(METAL_SOURCES)
	mkdir -p $(METAL_SOURCES)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/model $(METAL_SOURCES)/
	for patch in $(METAL_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(METAL_SOURCES) < $$patch || exit 1; done
	touch $@

ifeq ($(LEVEL),oshakati_tf)
METAL_NETLIST = $(METAL_BUILD)/synth/$(DESIGN_NAME).v
METAL_RESULTS = $(LEVEL_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(METAL_NAME)
METAL_VERILOG := $(patsubst $(PROJECT_DIR)/rtl/%,$(METAL_SOURCES)/rtl/%,$(VERILOG_FILES))
METAL_SYNTH_INPUTS = $(METAL_SOURCE_FILES) $(wildcard $(PROJECT_DIR)/constraints/$(LEVEL)/*) \
  $(PROJECT_DIR)/tools/synth.tcl $(CONFIG) $(LEVEL_INPUTS)
METAL_ECO_INPUTS = $(RELEASE_RESULTS)/6_final.odb $(RELEASE_RESULTS)/6_final.sdc $(METAL_NETLIST) \
  $(wildcard $(METAL_DIR)/*.tcl) $(PROJECT_DIR)/scripts/spare_nets.py $(PROJECT_DIR)/flow/common/signoff_timing.tcl \
  $(CONFIG) $(wildcard $(PROJECT_DIR)/constraints/$(LEVEL)/*)
METAL_FINAL_INPUTS = $(METAL_RESULTS)/6_1_fill.odb $(METAL_RESULTS)/6_1_fill.sdc $(CONFIG)
$(foreach stage,synth eco final,$(eval $(call stage_hash,$(METAL_NAME)_$(stage),METAL_$(shell echo $(stage) | tr a-z A-Z)_INPUTS)))

# Synthesize the changed RTL
$(METAL_NETLIST): SYNTH_OUT = $(METAL_BUILD)/synth
$(METAL_NETLIST): export VERILOG_FILES = $(METAL_VERILOG)
$(METAL_NETLIST): $(STAMPS)/$(METAL_NAME)_synth.sha256 $(METAL_SOURCES)/.patched
	$(run_synthesis)

# Connect the spare gates of the final 1.1 top
METAL_ECO = export ECO_DIR=$(METAL_DIR) ECO_NETLIST=$(METAL_NETLIST) ECO_STEM=5_9_eco \
  ECO_SPARE_NETS=$(PROJECT_DIR)/scripts/spare_nets.py PYTHON_EXE=$(PYTHON_EXE)
.PHONY: metal-eco metal-final metal-generated
metal-eco: $(METAL_RESULTS)/6_1_fill.odb
metal-final: $(METAL_RESULTS)/6_final.gds

$(METAL_RESULTS)/6_1_fill.odb $(METAL_RESULTS)/6_1_fill.sdc &: $(STAMPS)/$(METAL_NAME)_eco.sha256
	mkdir -p $(METAL_RESULTS)
	cp $(RELEASE_RESULTS)/6_final.odb $(METAL_RESULTS)/5_9_base.odb
	cp $(RELEASE_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_9_base.sdc
	$(METAL_ECO); $(ORFS) FLOW_VARIANT=$(METAL_NAME) run RUN_SCRIPT=$(METAL_DIR)/layout.tcl RUN_LOG_NAME_STEM=5_9_eco

# The stage on a result that it must refuse
# Asked to keep 2 ns of setup slack, which the 1.1 top does not have, the stage must stop with a
# failure and write no database.
METAL_TEST_RESULTS = $(LEVEL_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(METAL_NAME)_test
.PHONY: metal-eco-test
metal-eco-test: $(METAL_RESULTS)/6_1_fill.odb
	@rm -rf $(METAL_TEST_RESULTS)
	@mkdir -p $(METAL_TEST_RESULTS)
	@cp $(RELEASE_RESULTS)/6_final.odb $(METAL_TEST_RESULTS)/5_9_base.odb
	@cp $(RELEASE_RESULTS)/6_final.sdc $(METAL_TEST_RESULTS)/5_9_base.sdc
	@echo "Running the release 1.2 stage with a setup margin of 2 ns"
	@if ($(METAL_ECO) ECO_SETUP_MARGIN=2; $(ORFS) FLOW_VARIANT=$(METAL_NAME)_test run RUN_SCRIPT=$(METAL_DIR)/layout.tcl \
	    RUN_LOG_NAME_STEM=5_9_eco > $(METAL_TEST_RESULTS)/stage.log 2>&1); then \
	  echo "FAIL: the stage passed a result without the margin"; exit 1; fi
	@grep 'ECO: the patched layout fails' $(METAL_TEST_RESULTS)/stage.log
	@if [ -f $(METAL_TEST_RESULTS)/6_1_fill.odb ]; then echo "FAIL: the stage wrote a failing database"; exit 1; fi
	@echo "PASS: the stage stopped on a result without the margin and wrote no database"

# Frozen table of the sign-off configuration
# The committed copy must equal this one, which sign-off's rebuilt check holds. base_layers holds
# every cell, fill included, and each layer below mcon; a layer named under layers keeps its wires
# and vias, so only the metal layers that the change leaves alone are named there.
METAL_GENERATED = $(METAL_BUILD)/generated
METAL_FROZEN = $(METAL_GENERATED)/oshakati_tf_1_2.frozen.toml
metal-generated: $(METAL_FROZEN)

$(METAL_FROZEN): $(METAL_RESULTS)/6_1_fill.odb
	mkdir -p $(@D)
	{ echo "# Frozen layout of release 1.2, generated by make from the ECO stage's record of the new register"; \
	  echo; \
	  echo "[frozen]"; \
	  echo 'start = "build/oshakati_tf/results/sky130hd/oshakati_tf/release_1_1/6_final.def"'; \
	  echo 'keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]'; \
	  echo 'layers = ["via4", "met5"]'; \
	  echo 'reason = "the change is routed from mcon to met4, so the metal layers above stay as they were; TRACKS_OFF is a spare flip-flop of release 1.1 whose clock pin the ECO joins to the settings clock, so the clock tree gains it as a sink"'; \
	  echo "except = ["; \
	  cut -d' ' -f1 $(METAL_RESULTS)/5_9_eco_register.txt | sed 's/\\/\\\\/g; s/^\(.*\)$$/  "\1",/'; \
	  echo "]"; } > $@

METAL_FINAL = $(foreach type,gds odb def v sdc,$(METAL_RESULTS)/6_final.$(type))
$(METAL_FINAL) &: $(STAMPS)/$(METAL_NAME)_final.sha256
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(METAL_NAME) do-6_report do-gds

# Mask layers of release 1.2 against 1.1
# The merged GDS files are compared flat, layer by layer, and only mcon and the metal and via
# layers above it may differ. The inputs and the report can be set on the command line to
# compare other layouts.
MASK_BEFORE ?= $(RELEASE_RESULTS)/6_final.gds
MASK_AFTER ?= $(METAL_RESULTS)/6_final.gds
MASK_REPORT ?= $(METAL_BUILD)/mask_layers/report.txt
MASK_LAYERS = $(PYTHON_EXE) $(PROJECT_DIR)/scripts/mask_layers.py --threads 4 --tile 200 \
  --layer-properties $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp
.PHONY: mask-layers mask-layers-test
mask-layers: $(MASK_BEFORE) $(MASK_AFTER)
	@mkdir -p $(dir $(MASK_REPORT))
	$(MASK_LAYERS) --before $(MASK_BEFORE) --after $(MASK_AFTER) --report $(MASK_REPORT)

# The comparison on a bad input
# One cell of the 1.1 top moved by one placement site must fail it on the base layers.
MASK_TEST = $(METAL_BUILD)/mask_layers_test
SITE_WIDTH := $(shell awk '/^SITE unithd$$/ {site = 1} site && /SIZE/ {print $$2; exit}' $(KIT_TECH_LEF))
mask-layers-test: $(MASK_BEFORE)
	@mkdir -p $(MASK_TEST)
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/shift_cell.py --gds $(MASK_BEFORE) --cell sky130_fd_sc_hd__nand2_1 \
	  --distance $(SITE_WIDTH) --out $(MASK_TEST)/moved.gds
	@if $(MASK_LAYERS) --before $(MASK_BEFORE) --after $(MASK_TEST)/moved.gds --report $(MASK_TEST)/report.txt; then \
	  echo "FAIL: the mask layer comparison passed a cell moved by one site"; exit 1; fi
	@grep -q '^MASK LAYERS FAIL: base layers changed: .*65/20 diff.drawing.*66/20 poly.drawing' $(MASK_TEST)/report.txt \
	  || { echo "FAIL: the mask layer comparison did not fail on the moved cell's diffusion and poly"; exit 1; }
	@echo "PASS: the mask layer comparison failed on a cell moved by one site"

# TRACKS_OFF tests of release 1.2 on the netlists of both releases
# They must fail on the routed 1.1 top, which ignores CONTROL bit 8 and reads REVISION 0, and
# pass on the synthesized and the routed 1.2 top. The routed netlists are read as they stand, so
# the check never starts a layout stage, and a missing one fails it.
TRACKS_OFF_TESTS = tracks_registers tracks_off tracks_timing tracks_reset
TRACKS_OFF_CHECK = $(METAL_BUILD)/tracks_off
.PHONY: tracks-off-check
tracks-off-check: $(METAL_NETLIST) $(METAL_SOURCES)/.patched
	@mkdir -p $(TRACKS_OFF_CHECK)
	@echo "Running the TRACKS_OFF tests on the routed 1.1 top and the synthesized and routed 1.2 top"
	@failed=""; \
	for netlist in release_1_1:$(RELEASE_RESULTS)/6_final.v synth_1_2:$(METAL_NETLIST) release_1_2:$(METAL_RESULTS)/6_final.v; do \
	  name=$${netlist%%:*}; file=$${netlist#*:}; \
	  if [ ! -f $$file ]; then echo "$$name: no netlist $$file"; failed="$$failed $$name"; continue; fi; \
	  for test in $(TRACKS_OFF_TESTS); do \
	    log=$(TRACKS_OFF_CHECK)/$${name}_$$test.log; \
	    $(call netlist_bench,$(METAL_SOURCES),$$file,+test=$$test +period_ns=12.475,$$log); status=$$?; \
	    echo "$$name $$test: $$(grep -h '^BENCH' $$log || echo 'no verdict'), exit $$status"; \
	    if [ $$name = release_1_1 ]; then \
	      grep -m2 -E 'ERROR .*(TRACKS_OFF|REVISION|bit 8)' $$log | cut -c1-160; \
	      grep -q '^BENCH FAIL' $$log && grep -q -E 'ERROR .*(TRACKS_OFF|REVISION|bit 8)' $$log \
	        || failed="$$failed $$name:$$test"; \
	    else \
	      [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log \
	        || failed="$$failed $$name:$$test"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "TRACKS OFF CHECK FAIL:$$failed"; exit 1; fi; \
	echo "TRACKS OFF CHECK PASS: the tests fail on the routed 1.1 top and pass on the synthesized and routed 1.2 top"
endif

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
# equivalence, the early sign-off of each placed level and the floorplan checks.
.PHONY: ci ci-function ci-top
ci: ci-function ci-seg_finder ci-top
	@$(call timed,$(MAKE) generated && signoff run signoff/seg_finder.toml --only rebuilt --out build/ci/seg_finder_rebuilt,generated sign-off configuration)
	@$(call timed,$(level_make) LEVEL=seg_finder floorplan-check,partition floorplan check)
	@$(call timed,$(level_make) LEVEL=oshakati_tf floorplan-check,top floorplan check)
	@$(call timed,$(MAKE) floorplan-check-test,floorplan check on planted faults)
	@$(call timed,$(MAKE) table-port-check BENCH_SOURCES=$(METAL_SOURCES),table port check)
	@$(call timed,$(MAKE) table-port-check-test BENCH_SOURCES=$(METAL_SOURCES),table port check on a planted fault)
	@$(call timed,$(level_make) LEVEL=oshakati_tf twostation-check,two-station test on both releases' netlists)

# The function checks run on the sources of release 1.2, the 1.0 sources with the patches of
# 1.1 and 1.2.
ci-function:
	@$(call timed,$(MAKE) release-sources metal-sources,release sources)
	@$(call timed,signoff run signoff/oshakati_tf_1_2.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out build/ci/oshakati_tf_1_2,top function)
	@$(call timed,signoff run signoff/seg_finder.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out build/ci/seg_finder,partition function)

ci-top:
	@$(call timed,$(level_make) LEVEL=oshakati_tf place,top placement)
	@$(call timed,$(level_make) LEVEL=oshakati_tf early,top early sign-off)

# Whole sign-off of every level
# Builds both levels to GDS, the partition first since the top reads its views, then the
# releases' ECOs of the top and the generated sign-off configuration. It then runs the sign-off
# command on each level, the own checks on the routed layouts and the hand-off views, goes on
# past a failed check so that every result is seen, and fails at the end if any did.
# SIGNOFF_FLAGS=--release runs the release bars. make signoff signs off release 1.2, with the
# mask comparison against 1.1 and the TRACKS_OFF tests on both releases' netlists; make
# signoff-1.1 and make signoff-1.0 rebuild and sign off the earlier releases as they were released.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 6
.PHONY: signoff signoff-1.1 signoff-1.0 layouts
layouts:
	$(level_make) LEVEL=seg_finder final
	$(level_make) LEVEL=seg_finder abstract
	$(level_make) LEVEL=oshakati_tf final
	$(MAKE) generated

# $(1) partition release, $(2) top configuration, $(3) top variant, $(4) release, $(5) more checks
define whole_signoff
	@failed=""; \
	signoff run signoff/seg_finder.toml -D release=$(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed seg_finder-signoff"; \
	signoff run $(2) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed oshakati_tf-signoff"; \
	$(level_make) LEVEL=seg_finder checks || failed="$$failed seg_finder-checks"; \
	$(level_make) LEVEL=oshakati_tf TOP_VARIANT=$(3) checks || failed="$$failed oshakati_tf-checks"; \
	$(MAKE) TOP_VARIANT=$(3) views || failed="$$failed views"; \
	for check in $(5); do $(level_make) LEVEL=oshakati_tf $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF FAIL:$$failed"; exit 1; fi; \
	echo "MAKE SIGNOFF PASS: both levels of release $(4) signed off, own checks passed, views built"
endef

signoff: layouts
	$(MAKE) release-sources metal-sources
	$(level_make) LEVEL=oshakati_tf release-final metal-final metal-generated
	$(call whole_signoff,_1_1,signoff/oshakati_tf_1_2.toml,$(METAL_NAME),1.2,mask-layers tracks-off-check)

signoff-1.1: layouts
	$(MAKE) release-sources
	$(level_make) LEVEL=oshakati_tf release-final release-generated
	$(call whole_signoff,_1_1,signoff/oshakati_tf_1_1.toml,$(RELEASE_NAME),1.1)

signoff-1.0: layouts
	$(call whole_signoff,,signoff/oshakati_tf.toml,base,1.0)
