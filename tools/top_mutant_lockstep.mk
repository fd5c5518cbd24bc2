# Lockstep and proof of the top's surviving mutants

# Each mutant is edited into a copy of rtl/ and run through the release lockstep against 1.2,
# with one seed and one length for every copy. The check runs the unedited copy and mutant 19
# (the slot gate's test enable held, so that the gate stays open) and passes when both are SAME. The test passes when mutant 25 and the reader-only inversion of STRAIGHT_EN bit 0 are
# reported DIFFER, and when the equivalence checker proves mutant 18 equal to the top from a
# clk-domain reset on, while the reader-only inversion ends that proof with a trace. Mutant 18
# must give SAME in the lockstep, as the proof says.
TOP_MUTANT_SEED ?= 1
TOP_MUTANT_CYCLES ?= 60000
TOP_MUTANT_DIR = $(PROJECT_DIR)/build/top_mutant
TOP_MUTANT_LINES = ^(Mutant|Release lockstep:|Stimulus|Compared|RELEASE)

# $(1) mutant or none, $(2) verdict that the lockstep must give, SAME or DIFFER
top_mutant_lockstep = rm -rf $(TOP_MUTANT_DIR)/mutant_$(1); \
  tclsh $(PROJECT_DIR)/tests/top_mutant_edit.tcl $(1) $(PROJECT_DIR)/rtl $(TOP_MUTANT_DIR)/mutant_$(1)/rtl \
    | sed 's/^/  /' || exit 1; \
  log=$(TOP_MUTANT_DIR)/mutant_$(1).log; start=$$(date +%s); \
  $(call release_lockstep_run,$(TOP_MUTANT_DIR)/mutant_$(1)/rtl,$(TOP_MUTANT_SEED),$(TOP_MUTANT_CYCLES)) > $$log 2>&1; \
  status=$$?; verdict=$$(grep -o -m1 '^RELEASE LOCKSTEP [A-Z]*' $$log | cut -d' ' -f3); \
  grep -E '$(TOP_MUTANT_LINES)' $$log | cut -c1-700 | sed 's/^/  /'; \
  echo "Mutant $(1): $${verdict:-no verdict} after $$(($$(date +%s) - start)) s, exit $$status"; \
  case "$(2):$$verdict:$$status" in \
    SAME:SAME:0|DIFFER:DIFFER:[1-9]*) ;; \
    *) echo "TOP MUTANT LOCKSTEP FAIL: mutant $(1) gave $${verdict:-no verdict} (exit $$status), expected $(2), see $$log"; exit 1;; \
  esac

# Proof of a mutant against the top's RTL
# The block that the mutant edits is written out of both copies of the top as one part,
# with every input free in every cycle, clk_rst_n included. The checker needs a netlist on
# one side, so the mutant's part is synthesized and first proved equal to its own reference
# register by register. Its netlist is then proved equal to the unedited part from a
# clk_rst_n reset on, with registers free. The whole top with its units as black boxes was
# tried first: there the checker reported mutant 18 as differing without a trace from reset,
# so the part is cut out of the text instead.
TOP_MUTANT_PART = straight_en_part
TOP_MUTANT_BUDGET_S = 1200
TOP_MUTANT_SOURCES = $(PROJECT_DIR)/rtl/pkg/tf_pkg.sv

# $(1) golden reference, $(2) report name, $(3) further keys
top_mutant_job = printf '%s\n' \
  "input_paths:" "  - ['in/$(1)']" "  - ['in/mutant.v']" \
  "verilog_design1_top: $(TOP_MUTANT_PART)" "verilog_design2_top: $(TOP_MUTANT_PART)" \
  "liberty_files: ['$(KIT_SLOW_LIB)']" "coarse_cells: true" "clock: [clk]" $(3) \
  "hints: ['in/stages']" "threads: 4" "budget_wall_s: $(TOP_MUTANT_BUDGET_S)" \
  "report_json: $(2).json" "log_file: $(2).log"

# $(1) mutant, $(2) PASS when the proof must hold, FAIL when it must end with a trace
top_mutant_proof = proof=$$(realpath $(TOP_MUTANT_DIR))/proof_$(1); rm -rf $$proof; \
  rm -rf $(TOP_MUTANT_DIR)/mutant_$(1); \
  tclsh $(PROJECT_DIR)/tests/top_mutant_edit.tcl $(1) $(PROJECT_DIR)/rtl $(TOP_MUTANT_DIR)/mutant_$(1)/rtl > /dev/null || exit 1; \
  tclsh $(PROJECT_DIR)/tests/top_mutant_part.tcl $(PROJECT_DIR)/rtl $(TOP_MUTANT_DIR)/mutant_$(1)/rtl $$proof/in \
    | sed 's/^/  /' || exit 1; \
  cd $$proof || exit 1; \
  $(SYNTH_EXE) ref --top $(TOP_MUTANT_PART) --findings in/reference.findings -o in/reference.v \
    $(TOP_MUTANT_SOURCES) in/golden_part.sv > reference.log 2>&1 \
  && $(SYNTH_EXE) ref --top $(TOP_MUTANT_PART) --findings in/mutant_reference.findings -o in/mutant_reference.v \
    $(TOP_MUTANT_SOURCES) in/mutant_part.sv > mutant_reference.log 2>&1 \
  && $(SYNTH_EXE) --top $(TOP_MUTANT_PART) --lib $(KIT_SLOW_LIB) --lef $(KIT_TECH_LEF) \
    $(KIT_DONT_USE:%=--dont-use '%') --same-polarity --registers keep --threads 4 \
    --stages in/stages -o in/mutant.v $(TOP_MUTANT_SOURCES) in/mutant_part.sv > synthesis.log 2>&1 \
  || { echo "TOP MUTANT LOCKSTEP FAIL: the part of mutant $(1) was not read or synthesized, see $$proof"; exit 1; }; \
  $(call top_mutant_job,mutant_reference.v,netlist,"mode: strict") > netlist.yaml; \
  $(EQUIV_EXE) --config netlist.yaml > netlist.out 2>&1; status=$$?; \
  echo "  Netlist of the mutant's part against its own reference: exit $$status"; \
  if [ $$status -ne 0 ]; then tail -3 netlist.out; \
    echo "TOP MUTANT LOCKSTEP FAIL: the synthesized part of mutant $(1) differs from its RTL, see $$proof/netlist.log"; exit 1; fi; \
  $(call top_mutant_job,reference.v,sequential,"mode: reset" "reset: {clk_rst_n: 0}" "reset_cycles: 1" \
    "trace_vcd: sequential.vcd") > sequential.yaml; \
  start=$$(date +%s); $(EQUIV_EXE) --config sequential.yaml > sequential.out 2>&1; status=$$?; \
  grep -o -m1 'Verdict: [A-Z-]* (exit [0-9]*)' sequential.out | sed 's/^/  /'; \
  grep -o '"why":"[^"]*' sequential.json | cut -d'"' -f4 | grep . | sed 's/^/  /'; \
  traced=$$(grep -q '"witness_complete":true' sequential.json && echo "a trace from reset" || echo "no trace"); \
  echo "Mutant $(1): $$([ $$status -eq 0 ] && echo "proved equal" || echo "not proved, $$traced") after $$(($$(date +%s) - start)) s, exit $$status"; \
  case "$(2):$$status:$$traced" in \
    PASS:0:*) ;; \
    "FAIL:1:a trace from reset") ;; \
    *) echo "TOP MUTANT LOCKSTEP FAIL: the proof of mutant $(1) ended with exit $$status and $$traced, expected $(2), see $$proof/sequential.log"; exit 1;; \
  esac

.PHONY: top-mutant-lockstep top-mutant-lockstep-test
top-mutant-lockstep: release-lockstep-sources $(RELEASE_LOCKSTEP_KIT)
	@mkdir -p $(TOP_MUTANT_DIR)
	@echo "Top mutant lockstep of the unedited copy and mutant 19: seed $(TOP_MUTANT_SEED), $(TOP_MUTANT_CYCLES) cycles after the table preload"
	@$(call top_mutant_lockstep,none,SAME)
	@$(call top_mutant_lockstep,19,SAME)
	@echo "TOP MUTANT LOCKSTEP PASS: the unedited copy of rtl/ and mutant 19 match release 1.2, seed $(TOP_MUTANT_SEED), $(TOP_MUTANT_CYCLES) cycles"

top-mutant-lockstep-test: release-lockstep-sources $(RELEASE_LOCKSTEP_KIT)
	@mkdir -p $(TOP_MUTANT_DIR)
	@echo "Top mutant lockstep of mutants 25, 18-reader and 18: seed $(TOP_MUTANT_SEED), $(TOP_MUTANT_CYCLES) cycles after the table preload"
	@$(call top_mutant_lockstep,25,DIFFER)
	@$(call top_mutant_lockstep,18-reader,DIFFER)
	@$(call top_mutant_lockstep,18,SAME)
	@echo "Proof of mutant 18 and of 18-reader against rtl/ from a clk_rst_n reset on, budget $(TOP_MUTANT_BUDGET_S) s each"
	@$(call top_mutant_proof,18,PASS)
	@$(call top_mutant_proof,18-reader,FAIL)
	@echo "TOP MUTANT LOCKSTEP TEST PASS: mutant 25 differs in the lockstep, mutant 18 is proved to change no port, and its reader-only inversion fails both"
