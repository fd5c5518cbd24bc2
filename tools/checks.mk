# Checks of the netlists and layouts

# Layouts to check
# The checks read the layouts as they stand and never start a flow stage, so that checking a
# finished level cannot rebuild it. A missing layout fails the check.
CHECK_STAGE ?= 6_final
PARTITION_STAGE ?= $(CHECK_STAGE)
CHECKS ?= $(LEVEL_BUILD)/checks$(VARIANT_SUFFIX)
FAULTS = $(CHECKS)/faults
PARTITION_BUILD ?= $(if $(filter $(PARTITION),$(LEVEL)),$(LEVEL_BUILD),$(PROJECT_DIR)/build/$(PARTITION))
PARTITION_INSTANCES = u_seg1 u_seg2 u_seg3 u_seg4
IS_TOP = $(if $(filter $(PARTITION),$(LEVEL)),,1)

# Levels that a check reads, the level itself first
CHECK_PARTS = $(DESIGN_NAME) $(if $(IS_TOP),$(PARTITION))
part_build = $(if $(filter $(DESIGN_NAME),$(1)),$(LEVEL_BUILD),$(PARTITION_BUILD))
part_stage = $(if $(filter $(DESIGN_NAME),$(1)),$(CHECK_STAGE),$(PARTITION_STAGE))
part_odb = $(call part_build,$(1))/results/$(PLATFORM)/$(1)/$(if $(filter $(DESIGN_NAME),$(1)),$(VARIANT),base)/$(call part_stage,$(1)).odb
# A metal-only ECO that stitches a register writes its variant's own report of the chains.
part_chains = $(call part_build,$(1))/reports/$(PLATFORM)/$(1)/$(if $(and $(filter $(DESIGN_NAME),$(1)),$(wildcard $(call part_build,$(1))/reports/$(PLATFORM)/$(1)/$(VARIANT)/scan_chains.txt)),$(VARIANT),base)/scan_chains.txt
CHECK_NETLISTS = $(CHECK_PARTS:%=$(CHECKS)/%.v)

# Faults planted in each level
ifeq ($(IS_TOP),)
FAULT_LINKS = 2 100 9 200
FAULT_RESET_FLOP = u_seg_select.seg_valid\[0\]*
FAULT_RESET_NET = rst_n
FAULT_CLOCK_FLOP = u_seg_select.seg_first*
FAULT_LEFS = $(CHECK_LEFS)
else
FAULT_LINKS = 1 100 4 200
FAULT_RESET_FLOP = u_ctl_port.ctl_ack*
FAULT_RESET_NET = u_ctl_rst_sync.released
FAULT_CLOCK_FLOP = u_zone_path.u_track_out.trk_first*
FAULT_LEFS = $(CHECK_LEFS) $(PARTITION_BUILD)/abstract/$(PARTITION).lef
endif
FAULT_DELAY_CELLS = 4

.PHONY: checks checks-test check-netlists check-parasitics check-chains
.PHONY: scan-check scan-check-test reset-check reset-check-test
.PHONY: clock-check clock-check-test flat-timing flat-timing-test budget-check budget-check-test
# The port budget check reads the partition instances, so only the top runs it.
checks: scan-check reset-check clock-check flat-timing $(if $(IS_TOP),budget-check)
checks-test: scan-check-test reset-check-test clock-check-test flat-timing-test $(if $(IS_TOP),budget-check-test)

# Netlists of the layouts
# Each is written again when its layout is newer.
check-netlists:
	@mkdir -p $(CHECKS)
	@for part in $(CHECK_PARTS); do \
	  case $$part in $(DESIGN_NAME)) odb=$(call part_odb,$(DESIGN_NAME));; *) odb=$(call part_odb,$(PARTITION));; esac; \
	  test -f $$odb || { echo "FAIL: no layout $$odb"; exit 1; }; \
	  if [ ! $(CHECKS)/$$part.v -nt $$odb ]; then \
	    echo "Writing the netlist of $$odb"; \
	    ODB_FILE=$$odb OUT_FILE=$(CHECKS)/$$part.v $(PNR) $(PROJECT_DIR)/scripts/write_netlist.tcl \
	      > $(CHECKS)/$$part.netlist.log 2>&1 || { tail -5 $(CHECKS)/$$part.netlist.log; exit 1; }; \
	  fi; \
	done

# Parasitics of the layouts at each corner
# Each level is extracted as sign-off extracts it, on a DEF of its layout with OpenROAD's
# extractor, the kit's rules and the kit's via resistance. The router's own extractor, which
# also writes the routed views, is not used: it read the worst flat setup of release 1.1
# 0.22 ns worse than sign-off. A level is extracted again when its layout or either script
# is newer than its files, or when its extraction folder is missing, as in a folder that the
# router's extractor filled.
CHECK_CORNERS = slow typ fast
EXTRACT_SCRIPTS = $(PROJECT_DIR)/scripts/extract_parasitics.tcl $(PROJECT_DIR)/flow/common/signoff_timing.tcl
check-parasitics: $(if $(IS_TOP),$(SRAM_LEFS))
	@mkdir -p $(CHECKS)
	@for part in $(CHECK_PARTS); do \
	  case $$part in $(DESIGN_NAME)) odb=$(call part_odb,$(DESIGN_NAME)); \
	      lefs="$(if $(IS_TOP),$(SRAM_LEFS) $(PARTITION_BUILD)/abstract/$(PARTITION).lef)";; \
	    *) odb=$(call part_odb,$(PARTITION)); lefs="";; esac; \
	  test -f $$odb || { echo "FAIL: no layout $$odb"; exit 1; }; \
	  stale=0; [ -d $(CHECKS)/extract_$$part ] || stale=1; \
	  for spef in $(CHECK_CORNERS:%=$(CHECKS)/$${part}_%.spef); do \
	    for input in $$odb $(EXTRACT_SCRIPTS); do \
	      if [ -L $$spef ] || [ ! $$spef -nt $$input ]; then stale=1; fi; \
	    done; \
	  done; \
	  if [ $$stale -ne 0 ]; then \
	    echo "Extracting $$part at $(CHECK_CORNERS) as sign-off does"; rm -f $(CHECK_CORNERS:%=$(CHECKS)/$${part}_%.spef); \
	    ODB_FILE=$$odb WORK_DIR=$(CHECKS)/extract_$$part OUT_PREFIX=$(CHECKS)/$$part \
	      TECH_LEF=$(KIT_TECH_LEF) SC_LEF=$(KIT_CELL_LEF) ADDITIONAL_LEFS="$$lefs" \
	      $(PNR) $(PROJECT_DIR)/scripts/extract_parasitics.tcl > $(CHECKS)/$${part}.extract.log 2>&1 \
	      || { tail -5 $(CHECKS)/$${part}.extract.log; exit 1; }; \
	  fi; \
	done

# Chains traced through the netlists
# The trace gives each chain's length to the shift simulation, and its order is held to
# the stitch reports.
CHECK_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(if $(IS_TOP),$(SRAM_LEFS))
# $(1) netlists, $(2) lengths, $(3) log
trace_chains = LEF_FILES="$(CHECK_LEFS)" NETLIST_FILES="$(1)" TOP=$(DESIGN_NAME) OUT_FILE=$(2) \
  LEVEL_REPORT=$(call part_chains,$(DESIGN_NAME)) PARTITION_REPORT=$(if $(IS_TOP),$(call part_chains,$(PARTITION))) \
  PARTITION_INSTANCES="$(if $(IS_TOP),$(PARTITION_INSTANCES))" $(PNR) $(PROJECT_DIR)/scripts/scan_chains.tcl \
  2>&1 | tee $(3) | grep -E '^(Scan chains|SCAN CHAINS|Error|\[ERROR)'
check-chains: check-netlists $(if $(IS_TOP),$(SRAM_LEFS))
	@$(call trace_chains,$(CHECK_NETLISTS),$(CHECKS)/scan_chains.txt,$(CHECKS)/scan_chains.log); \
	  $(call verdict,$(CHECKS)/scan_chains.log,SCAN CHAINS,$$?)

# Simulation of the netlists with the kit's cell models
# The flops take a unit delay, so that a clock tree of zero-delay buffers cannot race its
# own data. The SRAM models print every access, which the filter leaves in the log alone.
SIM_MODELS = $(KIT_CELLS)/verilog/primitives.v -v $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v \
  $(if $(IS_TOP),$(SRAM_MACROS:%=$(SRAM_KIT)/verilog/%.v))
SIM_NOISE = a port without net type|mem is used ahead of its declaration|^poppy: warning: [0-9]+ more like|^ *[0-9]+ (Reading|Writing) [^ ]+ addr
SIM_SEED ?= 1
# $(1) bench, $(2) netlists, $(3) log, $(4) more arguments
simulate = $(SIM_EXE) sim --threads $(NUM_CORES) --build-threads $(NUM_CORES) -DFUNCTIONAL '-DUNIT_DELAY=\#1' \
  $(if $(IS_TOP),-DTOP_LEVEL) $(SIM_MODELS) $(2) $(PROJECT_DIR)/rtl/pkg/tf_pkg.sv $(PROJECT_DIR)/tests/$(1).sv \
  --top $(1) $(4) 2>&1 | tee $(3) | awk '!/$(SIM_NOISE)/'

# $(1) log, $(2) words of the verdict, $(3) status of the run
verdict = if [ $(3) -ne 0 ] || ! grep -q '^$(2) PASS' $(1); then \
  grep -q '^$(2) FAIL' $(1) || echo "$(2) FAIL: the run ended without a verdict"; exit 1; fi
# $(1) log, $(2) words of the verdict, $(3) status of the run, $(4) planted fault
caught = if [ $(3) -ne 0 ] && grep -q '^$(2) FAIL' $(1); then echo "PASS: $(2) failed on $(4)"; \
  else echo "FAIL: $(2) missed $(4)"; exit 1; fi

# Scan shift through every chain
# The planted fault is shifted against the lengths traced in the sound netlist.
SWAPPED_NETLISTS = $(FAULTS)/swapped_links.v $(filter-out $(CHECKS)/$(DESIGN_NAME).v,$(CHECK_NETLISTS))
scan-check: check-netlists check-chains
	@$(call simulate,scan_shift_tb,$(CHECK_NETLISTS),$(CHECKS)/scan_shift.log,+chains=$(CHECKS)/scan_chains.txt); \
	  $(call verdict,$(CHECKS)/scan_shift.log,SCAN SHIFT,$$?)

scan-check-test: check-netlists check-chains $(if $(IS_TOP),$(SRAM_LEFS))
	@mkdir -p $(FAULTS)
	@LEF_FILES="$(FAULT_LEFS)" NETLIST_FILES=$(CHECKS)/$(DESIGN_NAME).v TOP=$(DESIGN_NAME) \
	  CHAIN_REPORT=$(call part_chains,$(DESIGN_NAME)) LINKS="$(FAULT_LINKS)" OUT_FILE=$(FAULTS)/swapped_links.v \
	  $(PNR) $(PROJECT_DIR)/tests/scan_swap_links.tcl 2>&1 | grep 'Scan swap'
	@$(call trace_chains,$(SWAPPED_NETLISTS),$(FAULTS)/scan_chains.txt,$(FAULTS)/scan_chains.log); \
	  $(call caught,$(FAULTS)/scan_chains.log,SCAN CHAINS,$$?,two swapped chain links)
	@$(call simulate,scan_shift_tb,$(SWAPPED_NETLISTS),$(FAULTS)/scan_shift.log,+chains=$(CHECKS)/scan_chains.txt); \
	  $(call caught,$(FAULTS)/scan_shift.log,SCAN SHIFT,$$?,two swapped chain links)

# Control outputs known after reset
reset-check: check-netlists
	@$(call simulate,reset_x_tb,$(CHECK_NETLISTS),$(CHECKS)/reset_x.log,--seed $(SIM_SEED)); \
	  $(call verdict,$(CHECKS)/reset_x.log,RESET X,$$?)

reset-check-test: check-netlists $(if $(IS_TOP),$(SRAM_LEFS))
	@mkdir -p $(FAULTS)
	@LEF_FILES="$(FAULT_LEFS)" NETLIST_FILES=$(CHECKS)/$(DESIGN_NAME).v TOP=$(DESIGN_NAME) \
	  FLOP='$(FAULT_RESET_FLOP)' RESET_NET=$(FAULT_RESET_NET) OUT_FILE=$(FAULTS)/reset_cut.v \
	  $(PNR) $(PROJECT_DIR)/tests/reset_cut.tcl 2>&1 | grep 'Reset cut'
	@$(call simulate,reset_x_tb,$(FAULTS)/reset_cut.v $(filter-out $(CHECKS)/$(DESIGN_NAME).v,$(CHECK_NETLISTS)),$(FAULTS)/reset_x.log,--seed $(SIM_SEED)); \
	  $(call caught,$(FAULTS)/reset_x.log,RESET X,$$?,a flop whose reset is cut)

# Flat timing sessions
CHECK_LIB_slow = $(KIT_SLOW_LIB)
CHECK_LIB_typ = $(KIT_TYP_LIB)
CHECK_LIB_fast = $(KIT_FAST_LIB)
# $(1) corners, $(2) netlists
timing_env = TOP=$(DESIGN_NAME) NETLIST_FILES="$(2)" CORNERS="$(1)" \
  $(foreach corner,$(1),LIB_FILES_$(corner)="$(CHECK_LIB_$(corner)) $(if $(IS_TOP),$(SRAM_LIBS))" \
    SPEF_$(corner)=$(CHECKS)/$(DESIGN_NAME)_$(corner).spef \
    $(if $(IS_TOP),PARTITION_SPEF_$(corner)=$(CHECKS)/$(PARTITION)_$(corner).spef)) \
  PARTITION_INSTANCES="$(if $(IS_TOP),$(PARTITION_INSTANCES))"
CLOCK_FAULT_NETLISTS = $(FAULTS)/clock_delay.v $(filter-out $(CHECKS)/$(DESIGN_NAME).v,$(CHECK_NETLISTS))

$(FAULTS)/clock_delay.v: check-netlists $(if $(IS_TOP),$(SRAM_LEFS))
	@mkdir -p $(FAULTS)
	@LEF_FILES="$(FAULT_LEFS)" NETLIST_FILES=$(CHECKS)/$(DESIGN_NAME).v TOP=$(DESIGN_NAME) \
	  FLOP='$(FAULT_CLOCK_FLOP)' DELAY_CELLS=$(FAULT_DELAY_CELLS) OUT_FILE=$@ \
	  $(PNR) $(PROJECT_DIR)/tests/clock_delay_sink.tcl 2>&1 | grep 'Clock delay'

# Clock insertion and skew
clock-check: check-netlists check-parasitics $(if $(IS_TOP),$(SRAM_LIBS))
	@$(call timing_env,$(CHECK_CORNERS),$(CHECK_NETLISTS)) REPORT_FILE=$(CHECKS)/clock_insertion.csv SPARE_CELLS="spare_*" \
	  $(PNR) $(PROJECT_DIR)/scripts/clock_insertion.tcl \
	  2>&1 | tee $(CHECKS)/clock_insertion.log | grep -E '^(Design|Parasitics|Found|Clock|Corner|CLOCK|Error|\[ERROR)'; \
	  $(call verdict,$(CHECKS)/clock_insertion.log,CLOCK INSERTION,$$?)

clock-check-test: $(FAULTS)/clock_delay.v check-parasitics $(if $(IS_TOP),$(SRAM_LIBS))
	@$(call timing_env,$(CHECK_CORNERS),$(CLOCK_FAULT_NETLISTS)) REPORT_FILE=$(FAULTS)/clock_insertion.csv \
	  $(PNR) $(PROJECT_DIR)/scripts/clock_insertion.tcl \
	  > $(FAULTS)/clock_insertion.log 2>&1; status=$$?; \
	  grep -E '^(Corner .*(skew|exceeds)|CLOCK)' $(FAULTS)/clock_insertion.log; \
	  $(call caught,$(FAULTS)/clock_insertion.log,CLOCK INSERTION,$$status,a flop clocked late)

# Flat timing in both modes
# Both modes run, and the check fails if either does. Each also writes its five worst setup paths
# at slow and hold paths at fast, with their reports beside them, for the release tables.
CHECK_MODES = func shift
BUDGETS_FILE = $(PROJECT_DIR)/constraints/$(PARTITION)/budgets.csv
flat-timing: check-netlists check-parasitics $(if $(IS_TOP),$(SRAM_LIBS))
	@failed=0; for mode in $(CHECK_MODES); do \
	  $(call timing_env,$(CHECK_CORNERS),$(CHECK_NETLISTS)) MODE=$$mode \
	    SDC_FILE=$(PROJECT_DIR)/constraints/$(LEVEL)/$$mode.sdc BUDGETS_FILE=$(BUDGETS_FILE) \
	    REPORT_FILE=$(CHECKS)/flat_timing_$$mode.csv PATHS_FILE=$(CHECKS)/flat_paths_$$mode.csv \
	    $(PNR) $(PROJECT_DIR)/scripts/flat_timing.tcl \
	    2>&1 | tee $(CHECKS)/flat_timing_$$mode.log | grep -E '^(Design|Parasitics|Found|Mode|Flat|FLAT|Error|\[ERROR)'; \
	  grep -q '^FLAT TIMING PASS' $(CHECKS)/flat_timing_$$mode.log || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FLAT TIMING FAIL: see $(CHECKS)/flat_timing_*.log"; exit 1; fi; \
	echo "FLAT TIMING PASS: $(CHECK_MODES)"

flat-timing-test: $(FAULTS)/clock_delay.v check-parasitics $(if $(IS_TOP),$(SRAM_LIBS))
	@$(call timing_env,slow fast,$(CLOCK_FAULT_NETLISTS)) MODE=func \
	  SDC_FILE=$(PROJECT_DIR)/constraints/$(LEVEL)/func.sdc BUDGETS_FILE=$(BUDGETS_FILE) \
	  REPORT_FILE=$(FAULTS)/flat_timing_func.csv PATHS_FILE=$(FAULTS)/flat_paths_func.csv \
	  $(PNR) $(PROJECT_DIR)/scripts/flat_timing.tcl > $(FAULTS)/flat_timing.log 2>&1; status=$$?; \
	  grep -E '^(Mode .*worst|FLAT)' $(FAULTS)/flat_timing.log; \
	  $(call caught,$(FAULTS)/flat_timing.log,FLAT TIMING,$$status,a flop clocked late)

# Port budgets of every partition pin
# Each mode runs in a session of its own at every corner, and the check fails if either does.
# The test runs shift mode on a copy of the table whose chains budget is just under what the
# 2.0 layouts show, and passes when the check fails on that group.
BUDGET_FAULT_TABLE = $(PROJECT_DIR)/tests/cases/budgets/shift_chains_tight.csv
BUDGET_LINES = ^(Design|Parasitics|Found|Mode|Port|PORT|Error|\[ERROR)|^[a-z_]+ +(direction|input|output) +(side|max|min)[[:space:]]
# $(1) mode, $(2) budget table, $(3) per-port record, $(4) summary
port_budgets = $(call timing_env,$(CHECK_CORNERS),$(CHECK_NETLISTS)) MODE=$(1) \
  SDC_FILE=$(PROJECT_DIR)/constraints/$(LEVEL)/$(1).sdc BUDGETS_FILE=$(2) PORT_REPORT_FILE=$(3) SUMMARY_FILE=$(4) \
  $(PNR) $(PROJECT_DIR)/scripts/port_budgets.tcl
budget-check: $(if $(IS_TOP),check-netlists check-parasitics $(SRAM_LIBS))
	@test -n "$(IS_TOP)" || { echo "PORT BUDGETS FAIL: $(LEVEL) holds no partition instance; run it with LEVEL=oshakati_tf"; exit 1; }
	@failed=0; for mode in $(CHECK_MODES); do \
	  start=$$(date +%s); \
	  $(call port_budgets,$$mode,$(BUDGETS_FILE),$(CHECKS)/port_budgets_$$mode.csv,$(CHECKS)/port_budgets_summary_$$mode.csv) \
	    2>&1 | tee $(CHECKS)/port_budgets_$$mode.log | grep -E '$(BUDGET_LINES)'; \
	  echo "Port budgets: mode $$mode took $$(( $$(date +%s) - start )) s"; \
	  if ! grep -q '^PORT BUDGETS PASS' $(CHECKS)/port_budgets_$$mode.log; then failed=1; \
	    grep -q '^PORT BUDGETS FAIL' $(CHECKS)/port_budgets_$$mode.log || echo "Port budgets: mode $$mode ended without a verdict"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "PORT BUDGETS FAIL: see $(CHECKS)/port_budgets_*.log"; exit 1; fi; \
	echo "PORT BUDGETS PASS: $(CHECK_MODES)"

budget-check-test: $(if $(IS_TOP),check-netlists check-parasitics $(SRAM_LIBS))
	@test -n "$(IS_TOP)" || { echo "FAIL: $(LEVEL) holds no partition instance; run it with LEVEL=oshakati_tf"; exit 1; }
	@mkdir -p $(FAULTS)
	@$(call port_budgets,shift,$(BUDGET_FAULT_TABLE),$(FAULTS)/port_budgets_shift.csv,$(FAULTS)/port_budgets_summary_shift.csv) \
	  > $(FAULTS)/port_budgets.log 2>&1; status=$$?; \
	  grep -E '^(Port budgets: FAIL|PORT)' $(FAULTS)/port_budgets.log; \
	  grep -q '^Port budgets: FAIL shift chains output max' $(FAULTS)/port_budgets.log || status=0; \
	  $(call caught,$(FAULTS)/port_budgets.log,PORT BUDGETS,$$status,a chains budget under what is seen)

# On-chip variation in the views
# A small block, one input through a delay cell into a flip-flop behind 23 clock buffers, is
# written into a view by the view script and timed in a parent with the top's derates,
# once flat and once through that view, at ff and ss. The check fails when the view is optimistic
# against flat timing, or pessimistic by an arc derated twice. The test writes the view with the
# derates unset, as the script once did, and passes when the check finds the view optimistic in
# hold and setup at both corners. Each session is one thread, and the whole takes seconds.
VIEW_OCV_CASE = $(PROJECT_DIR)/tests/cases/view_ocv
VIEW_OCV_DIR = $(PROJECT_DIR)/build/view_ocv
VIEW_OCV_CORNERS = fast slow
VIEW_OCV_PNR = $(PNR_EXE) -exit -no_init -no_splash -threads 1
VIEW_OCV_NOMINAL = $(VIEW_OCV_DIR)/abstract_nominal.tcl
# $(1) log, $(2) step, $(3) command
view_ocv_step = $(3) > $(1) 2>&1 || { tail -5 $(1); echo "VIEW OCV FAIL: $(2) ended with an error, see $(1)"; exit 1; }
# $(1) corner, $(2) folder, $(3) view or empty for flat
view_ocv_timing = KIT_LIB=$(KIT_$(call upper,$(1))_LIB) VIEW_FILE=$(3) BLOCK_FILE=$(VIEW_OCV_CASE)/ocv_block.v \
  PARENT_FILE=$(VIEW_OCV_CASE)/ocv_parent.v PARENT_SDC=$(VIEW_OCV_CASE)/ocv_parent.sdc \
  OUT_FILE=$(2)/$(if $(3),view,flat)_$(1).txt $(VIEW_OCV_PNR) $(PROJECT_DIR)/scripts/view_ocv_timing.tcl
# $(1) view script, $(2) folder
view_ocv = rm -rf $(2) && mkdir -p $(2) && ( \
  echo "View OCV: writing the database of the case"; \
  $(call view_ocv_step,$(2)/database.log,the database,LEF_FILES="$(KIT_TECH_LEF) $(KIT_CELL_LEF)" KIT_LIB=$(KIT_TYP_LIB) \
    VERILOG_FILE=$(VIEW_OCV_CASE)/ocv_block.v DESIGN_NAME=ocv_block OUT_FILE=$(2)/ocv_block.odb \
    $(VIEW_OCV_PNR) $(PROJECT_DIR)/scripts/view_ocv_block.tcl); \
  $(foreach corner,$(VIEW_OCV_CORNERS), \
    echo "View OCV: $(corner) view by $(notdir $(1)), then flat and view timing"; \
    $(call view_ocv_step,$(2)/abstract_$(corner).log,the $(corner) view,ODB_FILE=$(2)/ocv_block.odb \
      KIT_LIB=$(KIT_$(call upper,$(corner))_LIB) MACRO_LIBS= CORNER=$(corner) OUT_FILE=$(2)/ocv_block_$(corner).lib \
      LEF_FILE= SPEF_FILE= CLOCK_TREE=1 DESIGN_NAME=ocv_block SDC_FILE=$(VIEW_OCV_CASE)/ocv_block.sdc $(VIEW_OCV_PNR) $(1)); \
    $(call view_ocv_step,$(2)/flat_$(corner).log,flat timing at $(corner),$(call view_ocv_timing,$(corner),$(2))); \
    $(call view_ocv_step,$(2)/timing_$(corner).log,view timing at $(corner),$(call view_ocv_timing,$(corner),$(2),$(2)/ocv_block_$(corner).lib));) \
  $(PYTHON_EXE) $(PROJECT_DIR)/scripts/view_ocv_compare.py $(2) --corners $(VIEW_OCV_CORNERS) )

.PHONY: view-ocv-check view-ocv-check-test
view-ocv-check:
	@mkdir -p $(VIEW_OCV_DIR)
	@$(call view_ocv,$(PROJECT_DIR)/flow/common/abstract.tcl,$(VIEW_OCV_DIR)/view) 2>&1 | tee $(VIEW_OCV_DIR)/view_ocv.log; \
	  $(call verdict,$(VIEW_OCV_DIR)/view_ocv.log,VIEW OCV,$$?)

view-ocv-check-test:
	@mkdir -p $(VIEW_OCV_DIR)
	@sed 's/^write_timing_model /unset_timing_derate\n&/' $(PROJECT_DIR)/flow/common/abstract.tcl > $(VIEW_OCV_NOMINAL); \
	  grep -q '^unset_timing_derate$$' $(VIEW_OCV_NOMINAL) || { echo "FAIL: no write_timing_model line in the view script to plant the fault on"; exit 1; }
	@$(call view_ocv,$(VIEW_OCV_NOMINAL),$(VIEW_OCV_DIR)/faults) > $(VIEW_OCV_DIR)/view_ocv_faults.log 2>&1; status=$$?; \
	  grep -E '^(View OCV: FAIL|VIEW OCV)' $(VIEW_OCV_DIR)/view_ocv_faults.log; \
	  for check in $(foreach corner,$(VIEW_OCV_CORNERS),$(corner):hold $(corner):setup); do \
	    grep -q "^View OCV: FAIL $${check%:*} $${check#*:} input: the view is optimistic" $(VIEW_OCV_DIR)/view_ocv_faults.log || status=0; \
	  done; \
	  $(call caught,$(VIEW_OCV_DIR)/view_ocv_faults.log,VIEW OCV,$$status,views written without the derates)

# Table port collision check on the RTL
# The bench's collide run with a bound assertion on every table wrapper, in the simulator,
# since sign-off's bench rejects a bench that reaches inside the design. The planted fault
# is a copy of the control registers without the write hold. BENCH_SOURCES names the folder
# of the sources, so that a release's patched copy can be checked too.
BENCH_SOURCES ?= $(PROJECT_DIR)
TABLE_CHECK_RTL = $(BENCH_SOURCES)/rtl/pkg/tf_pkg.sv $(sort $(wildcard $(BENCH_SOURCES)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(BENCH_SOURCES)/rtl/seg_finder/*.sv)) $(sort $(wildcard $(BENCH_SOURCES)/rtl/top/*.sv))
TABLE_CHECK_BENCH = $(BENCH_SOURCES)/model/tf_model.sv $(BENCH_SOURCES)/tb/tf_bench_pkg.sv \
  $(BENCH_SOURCES)/tb/tb_oshakati_tf.sv $(BENCH_SOURCES)/tb/table_port_check.sv
TABLE_CHECK_MODELS = $(KIT_CELLS)/verilog/primitives.v -v $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v \
  $(SRAM_MACROS:%=-v $(SRAM_KIT)/verilog/%.v)
TABLE_CHECK_DIR = $(PROJECT_DIR)/build/table_port_check
# $(1) RTL files, $(2) log
table_check = $(SIM_EXE) sim --threads 4 --build-threads 4 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
  $(TABLE_CHECK_MODELS) $(1) $(TABLE_CHECK_BENCH) --top tb_oshakati_tf +test=collide > $(2) 2>&1
.PHONY: table-port-check table-port-check-test
table-port-check:
	@mkdir -p $(TABLE_CHECK_DIR)
	@$(call table_check,$(TABLE_CHECK_RTL),$(TABLE_CHECK_DIR)/collide.log); status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(TABLE_CHECK_DIR)/collide.log && \
	    ! grep -q 'at the edge at which port 1 reads it' $(TABLE_CHECK_DIR)/collide.log; then \
	    echo "TABLE PORT CHECK PASS: no table word written at the edge of its trigger read"; \
	  else grep -m3 'port 1 reads it\|Error\|error' $(TABLE_CHECK_DIR)/collide.log; echo "TABLE PORT CHECK FAIL"; exit 1; fi

table-port-check-test:
	@mkdir -p $(TABLE_CHECK_DIR)/fault
	@sed 's/^\( *assign write_now = running && request_write\) && !table_held;/\1;/' $(BENCH_SOURCES)/rtl/top/ctl_regs.sv > $(TABLE_CHECK_DIR)/fault/ctl_regs.sv
	@! cmp -s $(BENCH_SOURCES)/rtl/top/ctl_regs.sv $(TABLE_CHECK_DIR)/fault/ctl_regs.sv || { echo "FAIL: the fault was not planted"; exit 1; }
	@$(call table_check,$(filter-out %/ctl_regs.sv,$(TABLE_CHECK_RTL)) $(TABLE_CHECK_DIR)/fault/ctl_regs.sv,$(TABLE_CHECK_DIR)/fault/collide.log); \
	  if grep -q 'at the edge at which port 1 reads it' $(TABLE_CHECK_DIR)/fault/collide.log; then \
	    echo "PASS: the table port check failed on control registers without the write hold"; \
	  else echo "FAIL: the table port check missed control registers without the write hold"; exit 1; fi

# A bench run on synthesized netlists of the top, with the partition as RTL
# $(1) sources, $(2) top netlist, $(3) plusargs, $(4) log
netlist_bench = $(SIM_EXE) sim --threads 4 --build-threads 4 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
  $(TABLE_CHECK_MODELS) $(1)/rtl/pkg/tf_pkg.sv $(sort $(wildcard $(1)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(1)/rtl/seg_finder/*.sv)) $(2) $(1)/model/tf_model.sv $(1)/tb/tf_bench_pkg.sv \
  $(1)/tb/tb_oshakati_tf.sv --top tb_oshakati_tf $(3) > $(4) 2>&1

# Lockstep of partition mutants
# Each mutant is edited into a renamed copy of the partition's RTL and simulated beside the
# unchanged partition on the same random traffic, and every output is compared in every cycle
# after the first reset. The check passes when no listed mutant differs in any run. The test
# runs it on mutants known to differ (18 and 28), and on mutant 96 with resets of one cycle, and passes
# when the check fails on each.
LOCKSTEP_MUTANTS ?= 8 90 93 96 109 top1
LOCKSTEP_SEEDS ?= 1 2
LOCKSTEP_CYCLES ?= 1000000
LOCKSTEP_MIN_RESET ?= 2
LOCKSTEP_DIR = $(PROJECT_DIR)/build/mutant_lockstep
LOCKSTEP_RTL = $(PROJECT_DIR)/rtl/pkg/tf_pkg.sv $(PROJECT_DIR)/rtl/lib/clock_gate.sv \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/seg_finder/*.sv))
# $(1) mutant, $(2) seed, $(3) log
lockstep_run = $(SIM_EXE) sim --threads 4 --build-threads 4 --seed $(2) -DFUNCTIONAL -DUNIT_DELAY= \
  $(KIT_CELLS)/verilog/primitives.v -v $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v $(LOCKSTEP_RTL) \
  $(LOCKSTEP_DIR)/mutant_$(1)/*.sv $(PROJECT_DIR)/tests/seg_lockstep_tb.sv --top seg_lockstep_tb \
  +cycles=$(LOCKSTEP_CYCLES) +min_reset=$(LOCKSTEP_MIN_RESET) > $(3) 2>&1
.PHONY: mutant-lockstep mutant-lockstep-test
mutant-lockstep:
	@mkdir -p $(LOCKSTEP_DIR)
	@echo "Lockstep of mutants $(LOCKSTEP_MUTANTS), seeds $(LOCKSTEP_SEEDS), $(LOCKSTEP_CYCLES) cycles, shortest reset $(LOCKSTEP_MIN_RESET) cycles"
	@failed=""; \
	for mutant in $(LOCKSTEP_MUTANTS); do \
	  rm -rf $(LOCKSTEP_DIR)/mutant_$$mutant; \
	  if ! tclsh $(PROJECT_DIR)/tests/mutant_edit.tcl $$mutant $(PROJECT_DIR)/rtl $(LOCKSTEP_DIR)/mutant_$$mutant; then \
	    failed="$$failed $$mutant"; continue; fi; \
	  same=1; \
	  for seed in $(LOCKSTEP_SEEDS); do \
	    log=$(LOCKSTEP_DIR)/mutant_$$mutant.seed_$$seed.reset_$(LOCKSTEP_MIN_RESET).log; \
	    $(call lockstep_run,$$mutant,$$seed,$$log); status=$$?; \
	    grep -h '^\(Internal\|LOCKSTEP cycles\)' $$log | sed "s/^/  seed $$seed: /"; \
	    if [ $$status -ne 0 ] || ! grep -q '^LOCKSTEP SAME' $$log; then \
	      same=0; grep -h -m3 '^\(Cycle [0-9]* differs\|LOCKSTEP [A-Z]*:\|.*[Ee]rror\)' $$log | sed "s/^/  seed $$seed: /"; \
	      grep -q '^LOCKSTEP [A-Z]*:' $$log || echo "  seed $$seed: the run ended without a verdict (exit $$status)"; fi; \
	  done; \
	  if [ $$same -eq 1 ]; then echo "Mutant $$mutant: SAME, no output differs in any run"; \
	  else echo "Mutant $$mutant: FAIL, see the lines above"; failed="$$failed $$mutant"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "MUTANT LOCKSTEP FAIL: mutants$$failed"; exit 1; fi; \
	echo "MUTANT LOCKSTEP PASS: mutants $(LOCKSTEP_MUTANTS) match the partition in every compared cycle"

# $(1) mutants, $(2) shortest reset, $(3) what the test plants
lockstep_caught = if $(MAKE) --no-print-directory mutant-lockstep LOCKSTEP_MUTANTS="$(1)" LOCKSTEP_SEEDS=1 \
  LOCKSTEP_CYCLES=100000 LOCKSTEP_MIN_RESET=$(2); then echo "FAIL: the mutant lockstep missed $(3)"; exit 1; fi; \
  for mutant in $(1); do grep -q '^LOCKSTEP DIFFER' $(LOCKSTEP_DIR)/mutant_$$mutant.seed_1.reset_$(2).log \
  || { echo "FAIL: the mutant lockstep failed on $(3) without finding a difference"; exit 1; }; done
mutant-lockstep-test:
	@$(call lockstep_caught,18 28,2,mutants 18 and 28)
	@$(call lockstep_caught,96,1,mutant 96 under resets of one cycle)
	@echo "PASS: the mutant lockstep found mutants 18 and 28, and mutant 96 under resets of one cycle, differing"
