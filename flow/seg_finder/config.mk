# seg_finder partition

LEVEL_DIR = $(PROJECT_DIR)/flow/seg_finder

# Design
export DESIGN_NAME = seg_finder
export PLATFORM = sky130hd
export VERILOG_FILES = $(PROJECT_DIR)/rtl/pkg/tf_pkg.sv \
  $(PROJECT_DIR)/rtl/lib/clock_gate.sv \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/seg_finder/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/seg_finder/func.sdc

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_SLOW_LIB)
export FAST_LIB_FILES = $(KIT_FAST_LIB)

# Synthesis
# High effort gave 3% fewer cells than the default on the 1.2 sources, with the slack to spare.
# At the top it gave more, since its netlist follows the partition's timing view.
export SYNTH_EFFORT = high
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/seg_finder.v
export SYNTH_KEEP_MODULES = hit_capture hit_stretch pattern_match ghost_cancel seg_select

# Floorplan
export CORE_TARGET_UTILIZATION = 50
export CORE_TARGET_ASPECT = 2
export CORE_MARGIN = 2
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/io.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Placement
export PLACE_DENSITY = 0.55
# The hit inputs get a delay cell each and the other data inputs a buffer, both from the
# global placement hook, so the flow's own port buffering takes only the outputs.
export HIT_DELAY_CELL = sky130_fd_sc_hd__dlygate4sd3_1
export INPUT_BUFFER_CELL = sky130_fd_sc_hd__buf_2
export BUFFER_PORTS_ARGS = -outputs
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export SCAN_CHAIN_MAX = 400
# A scan enable tree of large buffers takes the place of the repair's small ones.
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/common/scan_enable_tree.tcl
export SCAN_ENABLE_LEAF_SIZE = 48
export SCAN_ENABLE_BRANCH_SIZE = 6
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/supply_check.tcl

# Spare gates
# 15 clusters of 22 cells over the five units, roughly by their cell counts. The partition
# compares counts and ranks, so an xor2 takes the place of the top's a22oi and one inverter.
# The global placement hook pads the hit inputs first and then makes the spares.
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place_end.tcl
export SPARE_MIX = inv_2 3 buf_4 2 nand2_2 3 nor2_2 3 a21oi_2 2 o21ai_2 2 xor2_2 1 mux2_2 2 \
  dfxtp_2 2 dfrtp_2 1
export SPARE_REGIONS = capture 1 u_hit_capture.* stretch 3 u_hit_stretch.* \
  match 4 u_pattern_match.* ghost 4 u_ghost_cancel.* select 3 u_seg_select.*
# Each cluster needs twice its own area free in the square of this side (um) around its place.
export SPARE_WINDOW = 40

# Wire parasitics
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/parasitics.tcl

# Clock tree
# The hook repairs timing once the port budgets count from the built tree. It reads the
# constraints under a name of its own, since the flow unsets SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export PARTITION_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(LEVEL_DIR)/padding.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_repair.tcl
# Inverters join the clock buffers, because a tree of buffers alone reached 2.5 ns at the
# slow corner, the whole of the partition's share of the insertion delay.
export CTS_BUF_LIST = $(foreach size,2 4 8 16,sky130_fd_sc_hd__clkbuf_$(size) sky130_fd_sc_hd__clkinv_$(size))
# Hold is repaired 0.05 ns beyond its limit at the fast corner. The flow's estimates read hold
# about 0.03 ns better than sign-off's extraction, and the routed ECO repairs what is left on
# sign-off's own extraction. A wider margin padded half the hit bits a second time.
export HOLD_SLACK_MARGIN = 0.05

# Routing
# The hook routes every net again after the repairs, repairs antennas with a margin in place
# of the flow's own repair, and stops on any overflow left.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/padding.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/global_route_end.tcl

# Routed ECO
# Hold is padded to a small margin here, because these figures already come from the
# kit's extraction rules.
export ECO_TCL = $(LEVEL_DIR)/eco.tcl
export ECO_HOLD_MARGIN = 0.02
