# Tools of the flow

SYNTH_EXE ?= gatesyn
export PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

PNR = $(PNR_EXE) -exit -no_init -no_splash -threads $(NUM_CORES)

# Clock tree skew bound
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. A level that sets
# CLOCK_MAX_SKEW gets the bound; the first two options are its defaults, written out because
# CTS_ARGS replaces the flow's own, so a level's CTS_BUF_LIST is passed here too.
ifneq ($(CLOCK_MAX_SKEW),)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew $(CLOCK_MAX_SKEW) \
  $(if $(CTS_BUF_LIST),-buf_list {$(strip $(CTS_BUF_LIST))})
endif

# Synthesis
# The run record makes the exit code tell whether the run came to its end.
SYNTH_OUT = $(LEVEL_BUILD)/synth
define run_synthesis
	rm -rf $(SYNTH_OUT)
	mkdir -p $(SYNTH_OUT)
	SYNTH_OUT=$(SYNTH_OUT) SYNTH_LIBS="$(SLOW_LIB_FILES)" TECH_LEF=$(KIT_TECH_LEF) \
	  SYNTH_DONT_USE="$(KIT_DONT_USE)" \
	  $(SYNTH_EXE) --run-record $(SYNTH_OUT)/run.json $(PROJECT_DIR)/tools/synth.tcl \
	  > $(SYNTH_OUT)/synth.log 2>&1 || (tail -30 $(SYNTH_OUT)/synth.log; false)
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(SYNTH_OUT)/synth.log
endef

# Equivalence of the placed netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one folder below. Its control rule is off by default
# because the stitched chains join flops behind different clock gates, which it takes for
# crossings; scan_en is held at 0, so the chains carry nothing. A netlist from before the
# stitch can be checked with the rule on (EQUIV_CONTROL_RULE=on).
EQUIV_NAME ?= equivalence
EQUIV_DIR = $(realpath $(LEVEL_BUILD))/$(EQUIV_NAME)
EQUIV_STAGE ?= 3_place
EQUIV_CONTROL_RULE ?= off
EQUIV_CLOCKS ?= clk
EQUIV_CONSTANTS ?= scan_en: 0
EQUIV_BUDGET_S ?= 900
comma := ,
space := $(empty) $(empty)
.PHONY: equivalence
equivalence: $(RESULTS)/$(EQUIV_STAGE).odb $(SYNTH_NETLIST_FILES)
	test -d "$(realpath $(LEVEL_BUILD))"
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) --unit-per-file \
	  $(foreach module,$(SYNTH_BLACKBOXES),--blackbox $(module)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v $(VERILOG_FILES)
	ODB_FILE=$(RESULTS)/$(EQUIV_STAGE).odb OUT_FILE=$(EQUIV_DIR)/in/layout.v \
	  $(PNR) $(PROJECT_DIR)/tools/equiv_netlist.tcl
	cp -r $(SYNTH_OUT)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/layout.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: $(DESIGN_NAME)" \
	  "verilog_design2_top: $(DESIGN_NAME)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(strip $(SLOW_LIB_FILES)),'$(lib)'))]" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(EQUIV_CLOCKS))]" \
	  "constants: {$(EQUIV_CONSTANTS)}" \
	  "control_rule: $(EQUIV_CONTROL_RULE)" \
	  "hints: ['in/stages']" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; echo "eqcheck exit $$status"; test $$status -eq 0

# Synthesized cells by unit
# The table in the physical plan comes from here; its totals must equal synthesis's own.
UNIT_CELLS = $(LEVEL_BUILD)/unit_cells.rst
UNIT_CELLS_ARGS = $(if $(filter oshakati_tf,$(LEVEL)),--expand u_zone_path --fold clock_gate,--kept-units)
synth_result = $$(sed -n 's/^$(1) //p' $(SYNTH_OUT)/results.txt)
.PHONY: unit-cells
unit-cells: $(UNIT_CELLS)

$(UNIT_CELLS): $(SYNTH_NETLIST_FILES) $(PROJECT_DIR)/scripts/unit_cells.py
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/unit_cells.py $(SYNTH_NETLIST_FILES) --top $(DESIGN_NAME) \
	  --liberty $(KIT_SLOW_LIB) $(foreach lib,$(filter-out $(KIT_SLOW_LIB),$(SLOW_LIB_FILES)),--macro-liberty $(lib)) \
	  $(foreach file,$(VERILOG_FILES),--rtl $(file)) $(UNIT_CELLS_ARGS) \
	  --expect-cells $(call synth_result,cells) --expect-registers $(call synth_result,registers) \
	  --expect-area $(call synth_result,area) > $@.new
	mv $@.new $@
	cat $@
