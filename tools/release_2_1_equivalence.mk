# Equivalence of the routed top with release 2.0

# Release 2.1 builds the top again from the clock tree on, so its routed netlist must equal the
# routed netlist of release 2.0 with every register paired by name. Clock tree, hold, repair and
# spare cells may differ; the partition and the SRAMs are compared at their pins through their
# Liberty views. The golden side comes from the build of the exported 2.0 tree.
RELEASE_2_0_TOP_NETLIST = $(RELEASE_2_0_TREE)/build/oshakati_tf/results/$(PLATFORM)/oshakati_tf/base/6_final.v
RELEASE_2_0_PARTITION_LIB = $(RELEASE_2_0_TREE)/build/seg_finder/abstract/seg_finder_slow.lib
ROUTED_TOP_NETLIST = $(PROJECT_DIR)/build/oshakati_tf/results/$(PLATFORM)/oshakati_tf/base/6_final.v
RELEASE_2_1_TOP_NETLIST ?= $(ROUTED_TOP_NETLIST)
RELEASE_2_1_EQUIVALENCE_DIR = $(realpath $(PROJECT_DIR)/build)/release_2_1_equivalence
RELEASE_2_1_EQUIVALENCE_BUDGET_S ?= 1800

$(RELEASE_2_0_TOP_NETLIST) $(RELEASE_2_0_PARTITION_LIB) &:
	$(MAKE) release-2-0-layouts

# Take the scan outputs off a netlist
# They become a plain wire, as the chains end there and scan_en is held at 0. The copy is
# checked, since the edit relies on the writer's layout of the port list.
# $(1) netlist, $(2) copy
remove_scan_out = sed -e '/^module oshakati_tf /,/);/{/^ *scan_out,$$/d}' \
    -e 's/^\( *\)output \(\[[0-9]*:0\] \)\?scan_out;/\1wire \2scan_out;/' $(1) > $(2) \
  && [ -z "$$(sed -n '/^module oshakati_tf /,/);/{/scan_out/p}' $(2))" ] \
  && ! grep -qE '^ *(input|output|inout)\b.*\bscan_out\b' $(2) && grep -qE '^ *wire .*\bscan_out;' $(2) \
  || { echo "RELEASE 2.1 EQUIVALENCE FAIL: the scan outputs could not be taken off $(1)"; exit 1; }

# Write the job and run the checker
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with both netlists one folder below. The control rule is off because the top has
# two clocks.
# $(1) folder, whose in/ holds golden.v and candidate.v
release_2_1_check = printf '%s\n' \
    "input_paths: ['in/golden.v', 'in/candidate.v']" \
    "verilog_design1_top: oshakati_tf" \
    "verilog_design2_top: oshakati_tf" \
    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(KIT_SLOW_LIB) $(SRAM_LIBS) $(RELEASE_2_0_PARTITION_LIB),'$(lib)'))]" \
    "registers: paired" \
    "clock: [clk, ctl_clk]" \
    "constants: {scan_en: 0}" \
    "control_rule: off" \
    "threads: $(NUM_CORES)" \
    "budget_wall_s: $(RELEASE_2_1_EQUIVALENCE_BUDGET_S)" \
    "max_reported_differences: 100" \
    "report_json: report.json" \
    "log_file: eqcheck.log" > $(1)/job.yaml; \
  cd $(1) || exit 1; rm -f report.json; \
  timeout --kill-after=60 $$(($(RELEASE_2_1_EQUIVALENCE_BUDGET_S) + 600)) $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
  status=$$?; tclsh $(PROJECT_DIR)/tools/equivalence_counts.tcl report.json $$status > counts.txt; \
  counted=$$?; cat counts.txt

# Bring both levels of this tree up to date in the order of whole sign-off, since the top's
# final stage needs the partition's routed views. Another netlist given on the command line is
# taken as it stands.
RELEASE_2_1_INPUTS = $(RELEASE_2_0_TOP_NETLIST) $(RELEASE_2_0_PARTITION_LIB) $(SRAM_LIBS) \
  $(if $(filter $(ROUTED_TOP_NETLIST),$(RELEASE_2_1_TOP_NETLIST)),layouts,$(RELEASE_2_1_TOP_NETLIST))

.PHONY: release-2-1-equivalence release-2-1-equivalence-test
release-2-1-equivalence: $(RELEASE_2_1_INPUTS)
	@test -n "$(realpath $(PROJECT_DIR)/build)"
	@rm -rf $(RELEASE_2_1_EQUIVALENCE_DIR)
	@mkdir -p $(RELEASE_2_1_EQUIVALENCE_DIR)/in
	@echo "Release 2.1 equivalence: $(RELEASE_2_1_TOP_NETLIST) against release 2.0, budget $(RELEASE_2_1_EQUIVALENCE_BUDGET_S) s"
	@$(call remove_scan_out,$(RELEASE_2_0_TOP_NETLIST),$(RELEASE_2_1_EQUIVALENCE_DIR)/in/golden.v)
	@$(call remove_scan_out,$(RELEASE_2_1_TOP_NETLIST),$(RELEASE_2_1_EQUIVALENCE_DIR)/in/candidate.v)
	@$(call release_2_1_check,$(RELEASE_2_1_EQUIVALENCE_DIR)); \
	if [ $$status -ne 0 ] || [ $$counted -ne 0 ]; then echo "RELEASE 2.1 EQUIVALENCE FAIL: eqcheck exit $$status, see $(RELEASE_2_1_EQUIVALENCE_DIR)/eqcheck.log"; exit 1; fi; \
	echo "RELEASE 2.1 EQUIVALENCE PASS: the routed top equals release 2.0's, every register paired"

# Planted difference
# The copy of the new netlist feeds bit 5 of the first track word's output register through an
# inverter. The test passes only when the checker finds that register's data input differing.
RELEASE_2_1_PLANTED = u_zone_path.u_track_out.field[5]$$_DFF_P_
release-2-1-equivalence-test: $(RELEASE_2_1_INPUTS)
	@test -n "$(realpath $(PROJECT_DIR)/build)"
	@rm -rf $(RELEASE_2_1_EQUIVALENCE_DIR)_test
	@mkdir -p $(RELEASE_2_1_EQUIVALENCE_DIR)_test/in
	@echo "Release 2.1 equivalence test: $(RELEASE_2_1_TOP_NETLIST) with one register inverted against release 2.0"
	@$(call remove_scan_out,$(RELEASE_2_0_TOP_NETLIST),$(RELEASE_2_1_EQUIVALENCE_DIR)_test/in/golden.v)
	@$(call remove_scan_out,$(RELEASE_2_1_TOP_NETLIST),$(RELEASE_2_1_EQUIVALENCE_DIR)_test/unplanted.v)
	@tclsh $(PROJECT_DIR)/tests/invert_register.tcl $(RELEASE_2_1_EQUIVALENCE_DIR)_test/unplanted.v \
	  $(RELEASE_2_1_EQUIVALENCE_DIR)_test/in/candidate.v '$(RELEASE_2_1_PLANTED)'
	@$(call release_2_1_check,$(RELEASE_2_1_EQUIVALENCE_DIR)_test); \
	if [ $$status -eq 0 ]; then echo "RELEASE 2.1 EQUIVALENCE TEST FAIL: eqcheck passed the planted difference"; exit 1; fi; \
	if [ $$status -ne 1 ] || [ $$counted -ne 0 ] || ! grep -qF '  differs: $(RELEASE_2_1_PLANTED):data' $(RELEASE_2_1_EQUIVALENCE_DIR)_test/counts.txt; then \
	  echo "RELEASE 2.1 EQUIVALENCE TEST FAIL: eqcheck exit $$status without the planted register among the differing points"; exit 1; fi; \
	echo "RELEASE 2.1 EQUIVALENCE TEST PASS: eqcheck exit $$status at the planted register"
