# oshakati_tf top level

LEVEL_DIR = $(PROJECT_DIR)/flow/oshakati_tf

# Design
export DESIGN_NAME = oshakati_tf
export PLATFORM = sky130hd
export VERILOG_FILES = $(PROJECT_DIR)/rtl/pkg/tf_pkg.sv \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/oshakati_tf/func.sdc

# Partitions and SRAMs
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(PARTITION_LEF)
# The partition's GDS draws its pins on datatype 20 as well, so the top's wires meet metal.
export ADDITIONAL_GDS = $(SRAM_GDS) $(PARTITION_GDS)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_SLOW_LIB) $(SRAM_LIBS) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(KIT_FAST_LIB) $(SRAM_LIBS) $(PARTITION_FAST_LIB)

# Synthesis
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/oshakati_tf.v
export SYNTH_BLACKBOXES = seg_finder
export SYNTH_KEEP_MODULES =

# Floorplan
# Distances in um of the channels between the partitions, the space around and between the
# SRAMs, the row strip that takes the hit port buffers and the track strip on the north edge
export CORE_MARGIN = 10
export PARTITION_CHANNEL = 20.24
export MACRO_SPACING = 60
export HIT_STRIP = 27.2
export TRACK_STRIP = 60
export MACRO_HALO = 10 5
export PT_ROUTE_STRIP = 20
export PT_SPARSE_BAND = 80
export PT_SPARSE_DENSITY = 50
# Every macro is placed by the floorplan script. With a halo of its own the macro placer would
# still lay soft blockages over the capture gaps and the hit strip, so it gets none.
export MACRO_PLACE_HALO = 0 0
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/io.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/power_pins.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5

# Wire parasitics
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/parasitics.tcl

# Placement
export PLACE_DENSITY = 0.55
# Pins of the partition chains stand one track apart to fit the channel over the partitions.
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place_end.tcl
export PRE_RESIZE_TCL = $(LEVEL_DIR)/sram_drivers.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/common/scan_enable_tree.tcl
export SCAN_ENABLE_LEAF_SIZE = 24
export SCAN_ENABLE_BRANCH_SIZE = 4
export SCAN_CHAIN_MAX = 400
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/padding.tcl

# Spare gates
# The 20 clusters of 23 cells of release 1.1, made by the global placement hook.
export SPARE_MIX = inv_2 4 buf_4 2 nand2_2 3 nor2_2 3 a21oi_2 2 o21ai_2 2 a22oi_2 1 mux2_2 2 \
  dfxtp_2 2 dfrtp_2 1
export SPARE_REGIONS = zone 8 {u_zone_path.u_zone_* u_zone_path.g_line*} pt 4 u_zone_path.u_pt_assign.* \
  track 4 u_zone_path.u_track_out.* control 4 {u_ctl_regs.* u_ctl_port.*}
# Each cluster needs twice its own area free in the square of this side (um) around its place.
export SPARE_WINDOW = 40

# Clock tree
# The tree is built from the kit's clock buffers and inverters, as the partition's is. Their
# rise and fall are balanced and their sizes start at 2, so the tree's edges keep their duty
# cycle for the half-cycle SRAM reads and no leaf is driven by a size 1 cell.
export CTS_BUF_LIST = $(foreach size,2 4 8 16,sky130_fd_sc_hd__clkbuf_$(size) sky130_fd_sc_hd__clkinv_$(size))
# The trunk is laid by hand before the tree is built. The repair hook times the port budgets
# from the built tree and reads the constraints under a name of its own, since the flow unsets
# SDC_FILE by then.
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(LEVEL_DIR)/cts_repair.tcl
# The repairs after the tree and the route, and the routed ECO, also time each partition by a
# model built from its port budgets, in scenes of their own beside each corner's.
export BUDGET_SCENES = $(LEVEL_DIR)/budget_scenes.tcl
# Hold is repaired 0.05 ns beyond its limit at the fast corner, and the routed ECO repairs what
# is left on sign-off's own extraction.
export HOLD_SLACK_MARGIN = 0.05
# Setup is repaired towards 0.8 ns at the slow corner. In the budget scenes the hit pins, which one
# port buffer drives, stay near 0 ns, and a repair that aims at 0 then leaves the other paths with
# little more: 0.14 ns behind the tree and 0.70 ns after the routed ECO, against 0.21 and 1.23 ns
# with this margin.
export SETUP_SLACK_MARGIN = 0.8
# The tree's own skew is bounded to 0.4 ns, which leaves 0.3 ns of the specification's 0.7 ns
# for routing and for the spread of the partitions' trees.
export CLOCK_MAX_SKEW = 0.4
# The mean arrival at the top's registers is brought to the planned insertion at the slow corner.
export CLOCK_INSERTION_TARGET = 5.0
export CLOCK_DELAY_CELL = sky130_fd_sc_hd__clkdlybuf4s25_2

# Routing
# The hook routes every net again after the repairs, repairs antennas with a margin in place
# of the flow's own repair, and stops on any overflow left.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route_start.tcl
export SKIP_ANTENNA_REPAIR = 1
export HARDENED_BLOCKS = seg_finder
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/global_route_end.tcl

# Routed ECO
# Hold is padded to a small margin here, because these figures already come from the kit's
# extraction rules.
export ECO_TCL = $(LEVEL_DIR)/eco.tcl
export ECO_HOLD_MARGIN = 0.02
