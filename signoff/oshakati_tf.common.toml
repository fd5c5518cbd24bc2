# Sign-off configuration shared by the releases of the top level

# The top reads four partitions and seven SRAMs in its decks
patience = 3

# Modes

[[mode]]
name = "func"
sdc = ["constraints/oshakati_tf/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oshakati_tf/shift.sdc"]

# Kit memories
# Sign-off reads the kit's own typical view, the only one there is. The LEFs are the flow's
# run-time copies with an antenna gate area on each input pin, which the kit's lack.

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = { typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib" }

# The kit's view limits these pins to 0.04 ns, the last point of its tables, which no cell of
# the kit meets at the slow corner. They are held to the SDC's limit, and the flow holds them
# to 0.15 ns through its run-time copy of the view.
[[timing.macro_pin]]
name = ["u_coord_ram*.u_sram/addr0*", "u_coord_ram*.u_sram/addr1*", "u_coord_ram*.u_sram/wmask0*",
  "u_pt_ram*.u_sram/addr0*", "u_pt_ram*.u_sram/addr1*", "u_pt_ram*.u_sram/wmask0*"]
reason = "the SRAM view's 0.04 ns limit on address and mask pins lies at the end of its tables and below what any driving cell gives at the slow corner"

# The hardened partition, one build placed four times

[[macro]]
name = "seg_finder"
lef = "build/seg_finder/abstract/seg_finder.lef"
gds = "build/seg_finder/abstract/seg_finder.gds"
lib = { slow = "build/seg_finder/abstract/seg_finder_slow.lib", typical = "build/seg_finder/abstract/seg_finder_typ.lib", fast = "build/seg_finder/abstract/seg_finder_fast.lib" }

# Scan added in the layout

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, scan_mode = 0 }
reason = "the top's chains are stitched after its first global placement and the partitions' chains pass through"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_ctl_port.access_req", "u_ctl_bridge.ack"]
reason = "the control request and its acknowledge are levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctl_port.access_write", "u_ctl_port.access_addr", "u_ctl_port.access_wdata"]
to = ["u_ctl_regs.request_write", "u_ctl_regs.request_addr", "u_ctl_regs.request_wdata"]
reason = "held by the ctl_clk side from the request until the acknowledge, and taken by the clk side only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ctl_regs.access_rdata"]
to = ["u_ctl_port.ctl_rdata"]
reason = "held by the clk side from the access until the request falls, and taken by the ctl_clk side only after its synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_rst_sync.meta"]
reason = "the clk domain's reset input, synchronized on both edges"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ctl_rst_n"]
to = ["u_ctl_rst_sync.meta", "u_ctl_rst_sync.released"]
reason = "the ctl_clk domain's reset input, asserted at once and released through two flops"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_rst_sync.q"]
reason = "the clk domain's reset state, synchronized into the ctl_clk domain so that no request is taken while that domain is in reset"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_seg*.scan_in"]
reason = "the partitions' chain inputs pass straight from the top's pins and carry nothing in functional mode, where scan_en holds every scan multiplexer on its functional input"
