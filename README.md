# Oshakati-TF

Oshakati-TF is the cathode-strip endcap muon track finder of the sector trigger
ASIC, built in sky130hd at 80.16 MHz. One block covers a 10-degree wedge. Four
copies of one hardened station partition (`seg_finder`, `u_seg1` to `u_seg4`)
find segments in each station's six-layer hit image, and the top level
(`oshakati_tf`) converts them to global coordinates through four coordinate
tables, finds up to three tracks per crossing in four zones, assigns their pT
from three pT tables and sends them north. Hits in to tracks out takes 22
cycles, and a new image enters every two cycles.

![Routed top level](doc/oshakati_tf_layout.png)

**Release 1.0** (tag `v1.0`). Both levels are signed off: one `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit `954cfed` (run
`release_1`) gave SIGNOFF PASS for `seg_finder` and for `oshakati_tf` with the
release bars, and the project's own checks passed on the same layouts.
`signoff/pending` is empty. Every figure below comes from that run. The RTL is
frozen at commit `7b9edcd`.

After the release, commit `0b2bde9` settled the interface points that the
specification had left open, checks each in the testbench and adds a table port
assertion (`make table-port-check`). It changes no RTL, constraint or flow
file. Its function checks (bench, coverage, mutants and gate-level simulation
at both levels) ran in `bench_2`; the layout checks of `release_1` stand.

## Targets and results

| target | specification | result |
|---|---|---|
| main clock, setup at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty | 12.475 ns | partition +2.389 ns; top +1.447 ns; flat across both levels +1.422 ns |
| hold at ff_n40C_1v95, 0.05 ns uncertainty | met | partition +0.084 ns; top +0.052 ns; flat +0.095 ns |
| scan shift mode, 50 ns | met | partition +23.36 / +0.084 ns; top +9.616 / +0.052 ns (setup at ss / hold at ff) |
| insertion, `clk` pin to any flop or SRAM clock pin, flat | at most 6.0 ns | 4.854 to 5.278 ns at ss, 2.654 to 2.863 at tt, 1.770 to 1.906 at ff |
| skew across the block, flat | at most 0.7 ns | 0.404 ns at ss, 0.199 at tt, 0.129 at ff |
| mean clock arrival at ss, window proposed to chip integration | 4.6 to 5.4 ns | 5.007 ns at the top's registers, 4.82 ns at the partitions' |
| latency, hits in to tracks out | at most 22 cycles | 22 |
| throughput | at most 2 cycles per image | 2.0 |
| partition starting utilization | 50% | 49.9% |
| channels between partitions | at most 25 um | 20.24 um |
| scan chains | at most 400 flops, none across a partition or clock | 72 chains, longest 363; every chain shifted |
| static IR drop per rail, both levels added | 3% (partition 1%, top 2%) | VDD 0.75% (top 0.74%, partition 0.0094%), VSS 0.32% (top 0.31%, partition 0.0094%) |
| global route before detailed routing | no overflow | 0 gcell edges over capacity at both levels |
| DRC and LVS | clean | 0 markers and LVS pass at both levels |
| coverage, lines and branches | 90% | partition 100% and 100%; top 100% and 98.7% |
| mutants caught, all and control | 85% and 70% | partition 86.7% and 80%; top 86.7% and 90% |
| size | 45,000 and 64,000 cells | partition 22,488; top's own logic 32,392; all levels 122,267 |
| die | at most 505,000 and 5,365,000 um2 | partition 502.78 x 1,003.68 um; top 2,092.08 x 2,551.36 um |

SRAM figures rest on the macros' typical-only view and are estimates.

## State

Closed:
- The specification, the interface, the physical plan, the review table and the
  integration notes (`doc/`), the reference model and the RTL of both levels.
- Both levels routed to GDS from committed files and signed off, with the
  partition's ports rebudgeted once from flat timing and the block timed flat
  again on the new budgets (`runs/flat_timing_2.rst`).
- The project's own checks: scan shift through every chain, four-state reset
  simulation, insertion and skew, and flat timing across both levels, each
  seen to fail on a planted fault.
- The hand-off views of both levels (`make views`).
- The interface points that the specification had left open (dead reference
  station, reset edges, masked stations, table read order, settings with offset
  markers), each checked at its bound in the testbench.

Open and known weaknesses:
- Size: the partition and the top's own logic synthesize above their first
  planned sizes, with the bend-pattern count at its lowest allowed value, 3.
  The specification's sizes were corrected to the measured ones at RTL freeze.
- After the rebuild on the new budgets, the top uses 6.870 ns after `u_seg4`'s
  segment pins against the 6.95 ns budget, 0.08 ns of the 0.3 ns margin.
- Skew is read between arrivals midway between early and late. The timer's
  derated spread is larger (0.83 ns in `flat_timing_1`).
- The SRAM address and mask pins are held to 0.15 ns by the flow only; sign-off
  holds them to the SDC's design limit, since the timer takes no limit on a
  single pin.
- No metal density fill is drawn at either level.
- The table port assertion runs in the simulator only, since sign-off's bench
  takes no bench that reaches inside the design. Only the collide run writes a
  word that the trigger reads. The bench's replay models pT writes coarsely, so
  a missing pT write hold is caught by the assertion alone.
- Mutant survivors remain at the top, among them an inverted bit 0 of the
  copied STRAIGHT_EN, which no test catches.

## Use

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts, OpenROAD, Verilator, KLayout and the sky130 PDK with its
SRAM macros. The synthesis, layout, simulation and equivalence tools, their
versions and the step that each runs are in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | function checks, coverage and mutants of both levels, the partition through placement with its equivalence checks, early sign-off of both levels, the generated sign-off configuration, the floorplan and table port checks and their planted-fault tests |
| `make signoff` | both levels to GDS, the sign-off of each level, the own checks and the views (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make LEVEL=seg_finder final abstract` | the partition to GDS and its views for the top |
| `make LEVEL=oshakati_tf final` | the top to GDS |
| `make LEVEL=oshakati_tf checks` | the own checks on the routed layouts, flat timing included |
| `make generated` | the partition's sign-off budget rows and feed points |
| `make views` | the hand-off views below |
| `make table-port-check` | the bench's collide run with the table port assertion (`-test` plants a fault) |

`build/` holds every result and is not committed.

## Hand-off views

`make views` writes each level's views into `build/LEVEL/abstract/`:

| view | files |
|---|---|
| GDS, the top's with partitions and SRAMs merged | `LEVEL.gds` |
| LEF | `LEVEL.lef` |
| Liberty at ss, tt and ff, one session a corner | `LEVEL_slow.lib`, `LEVEL_typ.lib`, `LEVEL_fast.lib` |
| netlist | `LEVEL.v` |
| SPEF at each corner | `LEVEL_slow.spef`, `LEVEL_typ.spef`, `LEVEL_fast.spef` |
| plain SDC by mode, the partition's with its final budgets | `LEVEL_func.sdc`, `LEVEL_shift.sdc` |

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, physical plan, integration notes, design review, layout pictures |
| `rtl/` | package, wrappers, partition, top |
| `model/`, `tb/` | reference model and testbench |
| `constraints/` | SDC by level and mode, the partition's port budget table |
| `flow/` | flow settings and hooks by level |
| `scripts/`, `tests/` | the project's own checks, generators and their test inputs |
| `signoff/` | sign-off configuration, locked limits, generated rows and pending items |
| `runs/` | the run table, the recorded sign-off figures and a record of each run that decided something |
| `tools/` | tool set-up, synthesis script and versions |
