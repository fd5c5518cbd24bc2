# Equivalence of release 2.0 against release 1.2

# Each step of the release record is checked again from committed sources: the 1.2 RTL that the
# 1.x build tree writes, rtl/, and the intermediate trees that tests/cases/equivalence/ patches from
# them. The golden side is synthesis's reference and the other side its synthesized netlist,
# because the checker reads a gate netlist alone on that side. A step passes when its outcome is
# the record's, and the target fails when any step departs from it.
RELEASE_EQUIVALENCE_DIR = $(PROJECT_DIR)/build/release_equivalence
RELEASE_EQUIVALENCE_STEPS ?=

# $(1) folder, $(2) steps (all when empty), $(3) more settings
release_equivalence = mkdir -p $(1) && RELEASE_EQUIVALENCE_DIR=$(1) RELEASE_1_2_RTL=$(RELEASE_1_2_SOURCES)/rtl \
  SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) STEPS="$(2)" $(3) \
  tclsh $(PROJECT_DIR)/tools/release_equivalence.tcl 2>&1 | tee $(1)/release_equivalence.log

.PHONY: release-equivalence release-equivalence-test
release-equivalence: release-lockstep-sources $(SRAM_LIBS)
	@$(call release_equivalence,$(RELEASE_EQUIVALENCE_DIR),$(RELEASE_EQUIVALENCE_STEPS))

# Planted difference
# Bit 0 of the ghost cancel's pair register takes the complement of its next state in the
# rewritten partition, and the rewrite step, which the record proves, must then fail there.
RELEASE_EQUIVALENCE_PLANT = PLANT_TREE=partition_pattern_match PLANT_FILE=seg_finder/ghost_cancel.sv \
  PLANT_OLD='select_pair <= pair_rank;' PLANT_NEW='select_pair <= pair_rank ^ 1;'
release-equivalence-test: release-lockstep-sources $(SRAM_LIBS)
	@if $(call release_equivalence,$(RELEASE_EQUIVALENCE_DIR)/test,partition_rewrites,$(RELEASE_EQUIVALENCE_PLANT)); then \
	  echo "FAIL: the release equivalence passed the rewrite step with a planted difference"; exit 1; fi
	@if grep -q '^partition_rewrites: FAIL: .* 1 points differ: u_ghost_cancel\.select_pair\[0\]' \
	  $(RELEASE_EQUIVALENCE_DIR)/test/release_equivalence.log; then \
	  echo "PASS: the release equivalence failed the rewrite step at the planted bit alone"; \
	else echo "FAIL: the rewrite step failed, but not at the planted bit alone"; exit 1; fi
