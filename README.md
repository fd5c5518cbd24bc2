# Oshakati-TF

Oshakati-TF is the cathode-strip endcap muon track finder of the sector trigger
ASIC, built in sky130hd at 80.16 MHz. One block covers a 10-degree wedge. Four
copies of one hardened station partition (`seg_finder`, `u_seg1` to `u_seg4`)
find segments in each station's six-layer hit image, and the top level
(`oshakati_tf`) converts them to global coordinates through four coordinate
tables, finds up to three tracks per crossing in four zones, assigns their pT
from three pT tables and sends them north. Hits in to tracks out takes 22
cycles, and a new image enters every two cycles.

![Routed top level of release 1.1](doc/oshakati_tf_layout.png)

## Releases

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | `b21121c` (layouts built at `954cfed`) | `release_1` | first release: both levels signed off |
| 1.1 | `cb3dc68` | `release_1_1` | pT field D5 at shift 5 for two-station tracks, as a scripted ECO of the routed 1.0 top; 460 spare gates; the five points of the release review |

**Release 1.1 is signed off.** One `make signoff SIGNOFF_FLAGS=--release` on a
clean clone of commit `cb3dc68` (run `release_1_1`, 40 minutes) gave SIGNOFF PASS
for `seg_finder` and for the 1.1 top (`oshakati_tf_1_1`) with the release bars,
and the project's own checks passed on the same layouts. At the top, sign-off's
`frozen` check held the layout to the routed 1.0 top (placement, clock tree,
pins, pin order and outline kept) and `equiv` proved it equal to the
synthesized 1.1 RTL. `signoff/pending` is empty. Every figure below comes from
that run unless it names another. The commits after `cb3dc68` add records and
documents and shorten the opening comment of the ECO's patch script, which
then wrote the same patch.

Release 1.1 is made as a block owner would make a change near tape-out. The
1.0 sources and stages stay as released; the RTL and bench changes are patches
in `eco/1.1/`, which make applies to a copy. The ECO stage starts from the
routed 1.0 top, takes the 96 registers whose logic changed, builds their new
logic from the 1.1 netlist while reading every net that the layout already
holds, sweeps what nothing reads any more, adds the spare gates and routes the
changed nets with every 1.0 cell locked (run `release_eco_1`):

| patch (sign-off's frozen check) | value |
|---|---|
| cells added | 820 (359 logic, 460 spare, 1 buffer) |
| cells removed | 224 |
| cells resized, moved | 0, 0 |
| nets rerouted | 1,389 (the stage touched 911; the router moves neighbours) |

`make signoff-1.0` rebuilds and signs off release 1.0 as released, from the
same commit: in the clone of `release_1_1` it gave SIGNOFF PASS at both levels
with the figures of `release_1` (run `release_1_repeat`, 34 minutes). The
documents cite releases by commit and run; no tag is used. CI (`.ci/run` on a
clean clone of `cb3dc68` with an empty HOME) passed in 926 s.

## Targets and results

| target | specification | result |
|---|---|---|
| main clock, setup at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty | 12.475 ns | partition +2.389 ns; top +1.427 ns; flat across both levels +1.211 ns |
| hold at ff_n40C_1v95, 0.05 ns uncertainty | met | partition +0.084 ns; top +0.052 ns; flat +0.095 ns |
| scan shift mode, 50 ns | met | partition +23.36 / +0.084 ns; top +9.617 / +0.052 ns (setup at ss / hold at ff) |
| insertion, `clk` pin to any flop or SRAM clock pin, flat | at most 6.0 ns | 4.854 to 5.279 ns at ss, 2.654 to 2.863 at tt, 1.770 to 1.906 at ff |
| skew across the block, flat | at most 0.7 ns | 0.404 ns at ss, 0.199 at tt, 0.129 at ff |
| mean clock arrival at ss, the specification's window proposed to chip integration | 4.6 to 5.4 ns | 5.008 ns at the top's registers, 4.82 ns at the partitions' |
| latency, hits in to tracks out | at most 22 cycles | 22 |
| throughput | at most 2 cycles per image | 2.0 |
| partition starting utilization | 50% | 49.9% |
| channels between partitions | at most 25 um | 20.24 um |
| scan chains | at most 400 flops, none across a partition or clock | 72 chains, longest 363; every chain shifted; spares on none |
| static IR drop per rail, both levels added | 3% (partition 1%, top 2%) | VDD 0.75% (top 0.74%, partition 0.0094%), VSS 0.32% (top 0.31%, partition 0.0094%) |
| global route before detailed routing | no overflow | 0 gcell edges over capacity in the 1.0 stages; the ECO's routes left 12 edges one track over the adjusted capacity, each with free tracks |
| DRC and LVS | clean | 0 markers and LVS pass at both levels |
| coverage, lines and branches | 90% | partition 100% and 100%; top 100% and 98.7% |
| mutants caught, all and control | 85% and 70% | partition 96.7% and 85%; top 90% and 90% |
| size | 45,000 and 64,000 cells | partition 22,488; top's own logic 32,010; all levels 121,885 |
| die | at most 505,000 and 5,365,000 um2 | partition 502.78 x 1,003.68 um; top 2,092.08 x 2,551.36 um |

SRAM figures rest on the macros' typical-only view and are estimates. The flat
figures come from the project's flat timing check, whose extraction reads the
ECO's worst path 0.22 ns worse than sign-off's. `runs/release_1_1.rst` sets the
1.0 and 1.1 figures side by side.

## State

Closed:
- The specification with its change list, the interface, the physical plan, the
  review table and the integration notes (`doc/`), the reference model and the
  RTL of both levels.
- Both levels of release 1.0 routed to GDS from committed files and signed off,
  with the partition's ports rebudgeted once from flat timing and the block
  timed flat again on the new budgets (`runs/flat_timing_2.rst`).
- Release 1.1 as a scripted ECO of the routed 1.0 top with spare gates, signed
  off with `frozen` and `equiv` against the 1.0 base and the 1.1 RTL
  (`runs/release_1_1.rst`, `runs/release_eco_1.rst`).
- The two-station test of every pair of classes 5 and 6: it passes on 1.1 at RTL
  and gate level and fails on the 1.0 netlist (`make LEVEL=oshakati_tf
  twostation-check`, `runs/bench_3.rst`).
- Every surviving mutant of both levels named, four caught by new cases and
  eight argued equivalent (`runs/mutants_1.rst`).
- The ECO stage's timing agrees with sign-off's within 1 ps; the flow's own
  extraction had read the top's hold 43 ps better (`runs/timing_agreement_1.rst`).
- The project's own checks: scan shift through every chain, four-state reset
  simulation, insertion and skew, and flat timing across both levels, each
  seen to fail on a planted fault.
- The hand-off views of both levels.

Open and known weaknesses:
- Top mutant 28 (`seg_select.sv:102`, a tie between slots of group 7 in
  `u_seg2`) survives: no case yet puts two equal ranks in the slots it pairs.
  The eight survivors called equivalent rest on arguments, and for the
  partition on a lockstep simulation, not on a proof; sign-off's own proof
  reports the partition's four as differing from a start of zeros.
- The ECO's patch reads layout nets that match by simulation over biased random
  inputs; only sign-off's `equiv` proves the result. A first try on even random
  inputs alone failed that proof on 8 registers.
- The ECO's global routes left 12 gcell edges one track over the adjusted
  capacity, where the 1.0 stages stop on any; detailed routing ended clean.
- 43 new cells were legalized more than 12 rows from their start, up to 46 um.
- The top's layout depended on how make was started until commit `cb3dc68`: a
  make that had read the partition's configuration passed its supply check
  hook and clock buffer list to the top's build. Release 1.0's layout is the one
  built without them, which every make of a level now starts from.
- The flat timing check and the 1.0 stages still extract with the router's own
  rules reader, which differs from sign-off's by up to 0.22 ns on a path.
- Size: the partition and the top's own logic synthesize above their first
  planned sizes (physical plan, Cells by unit).
- After the rebuild on the new budgets, the top uses 6.870 ns after `u_seg4`'s
  segment pins against the 6.95 ns budget, 0.08 ns of the 0.3 ns margin.
- Skew is read between arrivals midway between early and late. The timer's
  derated spread is larger (0.83 ns in `flat_timing_1`).
- The SRAM address and mask pins are held to 0.15 ns by the flow only; sign-off
  holds them to the SDC's design limit, since the timer takes no limit on a
  single pin.
- No metal density fill is drawn at either level. The spare gates were not
  exercised by a metal-only change.
- The table port assertion runs in the simulator only, since sign-off's bench
  takes no bench that reaches inside the design.

## Use

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts, OpenROAD, Verilator, KLayout and the sky130 PDK with its
SRAM macros. The synthesis, layout, simulation and equivalence tools, their
versions and the step that each runs are in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | function checks, coverage and mutants of both levels on the 1.1 sources, the partition through placement with its equivalence checks, early sign-off of both levels, the generated sign-off configuration, the floorplan and table port checks and their planted-fault tests, the two-station test on both releases' netlists |
| `make signoff` | release 1.1: both levels to GDS, the ECO of the top, the sign-off of each level, the own checks and the views (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make signoff-1.0` | release 1.0 as released: the same steps without the ECO, with the 1.0 bench and the 1.0 top |
| `make release-sources` | the 1.1 sources: the committed RTL, model and bench with the patches of `eco/1.1/` |
| `make LEVEL=seg_finder final abstract` | the partition to GDS and its views for the top |
| `make LEVEL=oshakati_tf final` | the 1.0 top to GDS |
| `make LEVEL=oshakati_tf release-final` | the 1.1 top: the 1.1 synthesis, the ECO stage on the routed 1.0 top and its GDS |
| `make LEVEL=oshakati_tf [TOP_VARIANT=release_1_1] checks` | the own checks on the routed layouts, flat timing included |
| `make LEVEL=oshakati_tf twostation-check` | the two-station test on the 1.1 netlist (must pass) and the 1.0 netlist (must fail) |
| `make LEVEL=oshakati_tf netlist-patch-test` | the ECO's patch script on a cut list of differences (must stop) |
| `make generated` | the partition's sign-off budget rows and feed points |
| `make [TOP_VARIANT=release_1_1] views` | the hand-off views below |
| `make table-port-check` | the bench's collide run with the table port assertion (`-test` plants a fault) |

`build/` holds every result and is not committed.

## Hand-off views

`make signoff` writes the partition's views into `build/seg_finder/abstract/`
and the 1.1 top's into `build/oshakati_tf/abstract_release_1_1/`; `make views`
writes the 1.0 top's into `build/oshakati_tf/abstract/`:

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
| `rtl/` | package, wrappers, partition, top, as released in 1.0 |
| `model/`, `tb/` | reference model and testbench, as released in 1.0 |
| `eco/1.1/` | release 1.1: the RTL and bench patches, the ECO layout script and the spare gates |
| `constraints/` | SDC by level and mode, the partition's port budget table |
| `flow/` | flow settings and hooks by level |
| `scripts/`, `tests/` | the project's own checks, generators and their test inputs |
| `signoff/` | sign-off configuration (the top's for each release), locked limits, generated rows and pending items |
| `runs/` | the run table, the recorded sign-off figures and a record of each run that decided something |
| `tools/` | tool set-up, synthesis script and versions |
