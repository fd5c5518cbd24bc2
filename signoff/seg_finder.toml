# Sign-off configuration of the station partition

include = ["signoff/seg_finder.limits.toml", "signoff/seg_finder.budgets.toml", "signoff/seg_finder.feeds.toml"]
design = "designs/seg_finder.json"

# Kit memories of the top level, which the top's testbench runs around the partition

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

# Layout of the partition build

[files]
synth = "build/seg_finder/synth/seg_finder.v"
def = "build/seg_finder/results/sky130hd/seg_finder/base/6_final.def"
gds = "build/seg_finder/abstract/seg_finder.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/seg_finder/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seg_finder/shift.sdc"]

# Scan added in the layout

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
reason = "the chains are stitched after the first global placement"

# Port budgets of the partition
# The function mode's rows are generated from constraints/seg_finder/budgets.csv into
# signoff/seg_finder.budgets.toml.

[[timing.port]]
name = ["clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Generated configuration
# The budget rows and the feed points of the supply pins are committed, and each must equal
# the one that make writes from its source: the budget table and the top's floorplan.

[[rebuilt]]
committed = "signoff/seg_finder.budgets.toml"
built = "build/seg_finder/generated/seg_finder.budgets.toml"

[[rebuilt]]
committed = "signoff/seg_finder.feeds.toml"
built = "build/seg_finder/generated/seg_finder.feeds.toml"
