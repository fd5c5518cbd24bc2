# Lockstep of release 1.2 against the current RTL

# The 1.2 sources are written by the 1.x build tree's own make, and a copy of their RTL with
# every module and package renamed is simulated beside the RTL in rtl/ on the same inputs.
# Every output port is compared on both edges of both clocks. The check passes when every
# seed ends SAME. The test plants one difference in a copy of rtl/ and passes only when the
# lockstep reports DIFFER for it.
RELEASE_LOCKSTEP_SEEDS ?= 1 2 3
RELEASE_LOCKSTEP_CYCLES ?= 300000
RELEASE_LOCKSTEP_TEST_CYCLES ?= 20000
RELEASE_LOCKSTEP_PLANTS ?= tie_break gate_phase rank_bit
RELEASE_LOCKSTEP_DIR = $(PROJECT_DIR)/build/release_lockstep
RELEASE_1_2_SOURCES = $(RELEASE_1X_TREE)/build/release_1_2/src
RELEASE_1_2_RENAMED = $(RELEASE_LOCKSTEP_DIR)/release_1_2
RELEASE_LOCKSTEP_KIT = $(SRAM_MACROS:%=$(RELEASE_LOCKSTEP_DIR)/kit/%.v)
RELEASE_LOCKSTEP_LINES = ^(Release|\[|Stimulus|Compared|DIFFERENCE|RELEASE)

# $(1) RTL folder of the current side, $(2) seed, $(3) cycles
release_lockstep_run = $(SIM_EXE) sim --threads 4 --build-threads 4 --seed $(2) --timescale 1ns/1ps \
  -DFUNCTIONAL -DUNIT_DELAY= $(KIT_CELLS)/verilog/primitives.v -v $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v \
  $(RELEASE_LOCKSTEP_KIT:%=-v %) -f $(RELEASE_1_2_RENAMED)/files.f \
  $(1)/pkg/*.sv $(1)/lib/*.sv $(1)/seg_finder/*.sv $(1)/top/*.sv \
  $(PROJECT_DIR)/model/tf_model.sv $(PROJECT_DIR)/tb/tf_bench_pkg.sv $(PROJECT_DIR)/tests/release_lockstep_tb.sv \
  --top release_lockstep_tb +seed=$(2) +cycles=$(3)

# SRAM models without the line that they print for every access
# A run prints millions of them otherwise, so the lockstep reads a copy with VERBOSE at 0.
$(RELEASE_LOCKSTEP_DIR)/kit/%.v: $(SRAM_KIT)/verilog/%.v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# 1.2 sources from the 1.x build tree, renamed
# The tree's make starts with a clean environment, as for its sign-off.
.PHONY: release-lockstep-sources release-lockstep release-lockstep-test
release-lockstep-sources: release-1x-tree
	@mkdir -p $(RELEASE_LOCKSTEP_DIR)
	@cd $(RELEASE_1X_TREE) && env -i PATH="$$PATH" HOME="$$HOME" $${TMPDIR:+TMPDIR="$$TMPDIR"} \
	  $(MAKE) --no-print-directory LEVEL=oshakati_tf metal-sources > $(RELEASE_LOCKSTEP_DIR)/metal_sources.log 2>&1 \
	  || { tail -5 $(RELEASE_LOCKSTEP_DIR)/metal_sources.log; echo "RELEASE LOCKSTEP FAIL: the 1.x tree wrote no 1.2 sources"; exit 1; }
	@tclsh $(PROJECT_DIR)/tests/release_rename.tcl $(RELEASE_1_2_SOURCES)/rtl release_1_2_ $(RELEASE_1_2_RENAMED)
	@if diff -rq $(PROJECT_DIR)/rtl $(RELEASE_1_2_SOURCES)/rtl > $(RELEASE_LOCKSTEP_DIR)/rtl_diff.txt; then \
	  echo "Release lockstep: rtl/ equals the 1.2 sources file for file"; \
	else echo "Release lockstep: rtl/ differs from the 1.2 sources in $$(wc -l < $(RELEASE_LOCKSTEP_DIR)/rtl_diff.txt) files"; \
	  sed 's/^/  /' $(RELEASE_LOCKSTEP_DIR)/rtl_diff.txt; fi

release-lockstep: release-lockstep-sources $(RELEASE_LOCKSTEP_KIT)
	@echo "Release lockstep of 1.2 against rtl/: seeds $(RELEASE_LOCKSTEP_SEEDS), $(RELEASE_LOCKSTEP_CYCLES) cycles each after the table preload"
	@failed=""; \
	for seed in $(RELEASE_LOCKSTEP_SEEDS); do \
	  log=$(RELEASE_LOCKSTEP_DIR)/seed_$$seed.log; start=$$(date +%s); \
	  $(call release_lockstep_run,$(PROJECT_DIR)/rtl,$$seed,$(RELEASE_LOCKSTEP_CYCLES)) 2>&1 | tee $$log \
	    | grep --line-buffered -E '$(RELEASE_LOCKSTEP_LINES)' | sed "s/^/  seed $$seed: /"; status=$${PIPESTATUS[0]}; \
	  echo "  seed $$seed: $$(($$(date +%s) - start)) s, exit $$status"; \
	  if [ $$status -ne 0 ] || ! grep -q '^RELEASE LOCKSTEP SAME' $$log; then \
	    grep -q '^RELEASE LOCKSTEP' $$log || echo "  seed $$seed: the run ended without a verdict"; \
	    failed="$$failed $$seed"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "RELEASE LOCKSTEP FAIL: seeds$$failed"; exit 1; fi; \
	echo "RELEASE LOCKSTEP PASS: rtl/ matches release 1.2 at every compared port and edge, seeds $(RELEASE_LOCKSTEP_SEEDS)"

release-lockstep-test: release-lockstep-sources $(RELEASE_LOCKSTEP_KIT)
	@failed=""; \
	for plant in $(RELEASE_LOCKSTEP_PLANTS); do \
	  tclsh $(PROJECT_DIR)/tests/release_plant.tcl $(PROJECT_DIR)/rtl $(RELEASE_LOCKSTEP_DIR)/planted_$$plant/rtl $$plant || { failed="$$failed $$plant"; continue; }; \
	  log=$(RELEASE_LOCKSTEP_DIR)/planted_$$plant.log; \
	  $(call release_lockstep_run,$(RELEASE_LOCKSTEP_DIR)/planted_$$plant/rtl,1,$(RELEASE_LOCKSTEP_TEST_CYCLES)) 2>&1 | tee $$log \
	    | grep --line-buffered -E '$(RELEASE_LOCKSTEP_LINES)'; status=$${PIPESTATUS[0]}; \
	  if [ $$status -ne 0 ] && grep -q '^RELEASE LOCKSTEP DIFFER' $$log; then \
	    echo "PASS: the release lockstep found the planted difference $$plant"; \
	  else echo "FAIL: the release lockstep missed the planted difference $$plant (exit $$status)"; failed="$$failed $$plant"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "RELEASE LOCKSTEP TEST FAIL:$$failed"; exit 1; fi; \
	echo "RELEASE LOCKSTEP TEST PASS: every planted difference was found"
