# Oshakati-TF

Oshakati-TF is the cathode-strip endcap muon track finder of the sector trigger
ASIC, built in sky130hd at 80.16 MHz. One block covers a 10-degree wedge. Four
copies of one hardened station partition (`seg_finder`, `u_seg1` to `u_seg4`)
find segments in each station's six-layer hit image, and the top level
(`oshakati_tf`) converts them to global coordinates through four coordinate
tables, finds up to three tracks per crossing in four zones, assigns their pT
from three pT tables and sends them north. Hits in to tracks out takes 22
cycles, and a new image enters every two cycles.

![Routed top level of release 1.2](doc/oshakati_tf_layout.png)

## Releases

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | `b21121c` (layouts built at `954cfed`) | `release_1` | first release: both levels signed off |
| 1.1 | `cb3dc68` | `release_1_1` | pT field D5 at shift 5 for two-station tracks, as a scripted ECO of the routed 1.0 top; 460 spare gates; the five points of the release review |
| 1.2 | `13fa1ce` | `release_1_2` | TRACKS_OFF (CONTROL bit 8) and REVISION (INFO 11:8, value 1), as a metal-only ECO on 13 spare gates of the 1.1 top; the four points of the 1.1 release review |

**Release 1.2 is signed off.** One `make signoff SIGNOFF_FLAGS=--release` on a
clean clone of commit `13fa1ce` (run `release_1_2`, 58 minutes) built both levels
and both ECOs from committed files and gave SIGNOFF PASS for `seg_finder` and
for the 1.2 top (`oshakati_tf_1_2`) with the release bars. At the top, sign-off's
`frozen` check held the layout to the final 1.1 top (every cell and fill in its
place, the layers below mcon, pins, pin order, outline and clock tree kept,
via4 and met5 unchanged) and `equiv` proved it equal to the synthesized 1.2 RTL.
In the same run the project's own checks passed on the 1.2 layout, the views
were built, the mask comparison with 1.1 found only mcon to met4 changed, and
the TRACKS_OFF tests failed on the routed 1.1 top and passed on the synthesized
and routed 1.2 top. Every figure below comes from that run unless it names
another.

That build did not always repeat: on a loaded machine the 1.1 ECO's list of
changed registers came back incomplete, and a second make took the stale list
as done. The step now proves its list complete and leaves nothing when it fails
(run `differences_repeat`, 30 runs, the same 96 registers each time). With that
fix, commit `7c993f2` built and signed off 1.2 again from a clean clone with the
figures of `release_1_2` and sign-off's record check passing (run
`release_1_2_repeat`, 50 minutes; lock not applicable there, since no lock
stands beside such a clone). `7c993f2` is the build tree of releases 1.0 to 1.2.

Since then the sources have moved on. The changes of 1.1 and 1.2 are folded
into `rtl/`, `model/` and `tb/`, which are now exactly the 1.2 sources (run
`fold_1`: identical synthesized netlists at both levels, the equivalence checker
exit 0, the bench passing in CI). Releases 1.0 to 1.2 are rebuilt by exporting
their build tree from the repository's history: `make signoff-1.2`,
`make signoff-1.1` and `make signoff-1.0` copy `7c993f2` into
`build/release_1x/tree` and run that tree's own target there, so each
reproduces its release with the record check against that tree's
`runs/signoff.csv`. **These targets need a full clone**; a shallow clone stops
with the commit named. From the fold's commit, `make signoff-1.1` and `make
signoff-1.0` gave SIGNOFF PASS at both levels with their record checks and
MAKE SIGNOFF PASS (runs `release_1_1_export`, 40 minutes, and
`release_1_export`, 38 minutes, `runs/release_1x_export.rst`).

Release 2.0, a power and area recovery of both levels with the function of 1.2,
is in work and not yet signed off; `make signoff` at the project's root builds
and signs off the layouts of the committed sources, which is where 2.0 will be
made. Its targets and open items are listed under State. CI (`.ci/run` on a
clean clone with an empty HOME, 4 threads) passed at the fold's tree in 955 s
and at `77c53d6` in 1,122 s; later commits change documents only.

## Targets and results

| target | specification | result |
|---|---|---|
| main clock, setup at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty | 12.475 ns | partition +2.389 ns; top +1.427 ns; flat across both levels +1.428 ns |
| hold at ff_n40C_1v95, 0.05 ns uncertainty | met | partition +0.084 ns; top +0.052 ns; flat +0.052 ns |
| scan shift mode, 50 ns | met | partition +23.36 / +0.084 ns; top +9.616 / +0.052 ns (setup at ss / hold at ff) |
| insertion, `clk` pin to any flop or SRAM clock pin, flat | at most 6.0 ns | 4.882 to 5.361 ns at ss, 2.685 to 2.932 at tt, 1.792 to 1.957 at ff |
| skew across the block, flat | at most 0.7 ns | 0.456 ns at ss, 0.235 at tt, 0.156 at ff |
| mean clock arrival at ss, the specification's window proposed to chip integration | 4.6 to 5.4 ns | 5.008 ns at the top's registers; 4.81 to 4.92 ns at the partitions' |
| latency, hits in to tracks out | at most 22 cycles | 22 |
| throughput | at most 2 cycles per image | 2.0 |
| partition starting utilization | 50% | 49.9% |
| channels between partitions | at most 25 um | 20.24 um |
| scan chains | at most 400 flops, none across a partition or clock | 72 chains, longest 364 (`scan_in[65]`, with TRACKS_OFF); every chain shifted; unused spares on none |
| static IR drop per rail, both levels added | 3% (partition 1%, top 2%) | VDD 0.75% (top 0.74%, partition 0.0094%), VSS 0.32% (top 0.31%, partition 0.0094%) |
| global route before detailed routing | no overflow | 0 gcell edges over capacity in the 1.0 stages and the 1.2 ECO; the 1.1 ECO's routes left 12 edges one track over the adjusted capacity, each with free tracks |
| DRC and LVS | clean | 0 markers and LVS pass at both levels |
| coverage, lines and branches | 90% | partition 100% and 100%; top 100% and 98.7% |
| mutants caught, all and control | 85% and 70% | partition 96.7% and 85%; top 93.3% and 90% |
| size | 45,000 and 64,000 cells | partition 22,488; top's own logic 32,092; all levels 121,967 |
| die | at most 505,000 and 5,365,000 um2 | partition 502.78 x 1,003.68 um; top 2,092.08 x 2,551.36 um |

SRAM figures rest on the macros' typical-only view and are estimates. The flat
figures come from the project's flat timing check, which extracts as sign-off
does (`runs/flat_timing_3.rst`). `runs/release_1_2.rst` sets the 1.1 and 1.2
figures side by side.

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
- Release 1.2 as a metal-only ECO of the final 1.1 top on its spares, signed
  off with `frozen` (base layers, pins, pin order, outline and clock tree kept)
  against the 1.1 top and `equiv` against the 1.2 RTL, and a per-layer GDS
  comparison that shows only mcon to met4 changed (`runs/release_1_2.rst`,
  `runs/release_eco_2.rst`).
- The TRACKS_OFF and REVISION tests: they fail on the routed 1.1 top and pass
  on the synthesized and routed 1.2 top (`tracks-off-check` in the 1.x build
  tree, run by `make signoff-1.2`), and on the 1.2 RTL in sign-off's bench.
- The two-station test of every pair of classes 5 and 6: it passes on 1.1 at RTL
  and gate level and fails on the 1.0 netlist (`twostation-check` in the 1.x
  build tree, `runs/bench_3.rst`).
- Top mutant 28 caught by a case built from the bend-pattern table, and the
  partition's four surviving mutants run in lockstep with the unchanged
  partition with no output differing (`make mutant-lockstep`,
  `runs/mutants_2.rst`).
- Flat timing across both levels extracts as sign-off does, within 1 ps of
  sign-off; the router's extraction had read 1.1's worst flat path 0.22 ns worse
  (`runs/flat_timing_3.rst`).
- The project's own checks: scan shift through every chain, four-state reset
  simulation, insertion and skew, flat timing across both levels, and the mask
  layer comparison, each seen to fail on a planted fault. An ECO stage that
  finds its result failing stops and writes no database (`metal-eco-test`
  in the 1.x build tree).
- The hand-off views of both levels.
- A 1.x build that repeats: the list of changed registers is proved complete
  on every run, a failed step leaves no result, and 1.2 was signed off again
  from a clean clone with its recorded figures (`runs/differences_repeat.rst`,
  `runs/release_1_2_repeat.rst`).
- The fold of the 1.1 and 1.2 sources, with the bench and model equal to the
  specification's locked copies (`runs/fold_1.rst`), and the export targets of
  releases 1.0 to 1.2.

Release 2.0 (physical plan, Recovery plan for release 2.0):
- Done: the measurement of 1.2 by unit and kind, reconciled with sign-off's
  cell and power figures (`doc/recovery_baseline.rst`, from run
  `release_1_2_repeat`), the recovery plan (actions R1 to R7) and one fresh
  review of it (design review, Q1 to Q10). A first trial of R1 on the
  partition (run `recovery_1`) saved about 110 cells, since hold repair put
  back 273 of the 408 input buffers as hold buffers.
- Open: every change of the plan, the partition's spares, the new outlines,
  sign-off's extraction in every stage and in the hand-off SPEF, the partition
  budgets derived again, the lockstep of 1.2 against 2.0 with a planted
  difference, the equivalence of 2.0 against 1.2, and the 2.0 release run.
- Targets of 2.0 against `release_1_2`, none met yet: standard-cell power of
  both levels 50.0 mW (4 x 8.04 plus the top's 113.40 less 95.54 of SRAM
  macros), at least 10% lower; placed cells of the partition 24,506, at most
  22,055; of the top without its 460 spares 38,807, at most 34,926; setup
  slack at ss at least +0.5 ns at each level and flat; every other target kept.
- `make signoff` at the project's root now builds the folded sources with the
  1.0 flow; it has not been run at this commit, and its layouts are not a
  release.

Open and known weaknesses:
- The mutants that sign-off counts as survivors at the top (2, 18, 96, 104) and
  in the partition (10, 90, 93, 96) rest on arguments and, for the partition's
  four, on the lockstep simulation, not on a proof; sign-off's own proof
  reports the partition's four as differing from a start of zeros.
- A write of TRACKS_OFF one cycle late would still meet the specification, so no
  test catches such a delay.
- The 1.2 ECO finds the nets it reads by simulation over biased random inputs,
  and the 1.1 ECO's patch likewise; only sign-off's `equiv` proves the result.
- The 1.1 ECO's global routes left 12 gcell edges one track over the adjusted
  capacity, where the 1.0 stages stop on any; detailed routing ended clean.
- The 1.1 stage's new stop on a failing result was not run on a failing input;
  the 1.2 stage's was (`metal-eco-test` in the 1.x build tree).
- The checker's diagnosis leaves points undecided under load; the proof
  round that now completes the list was seen to need one round in every run,
  but a change with more differing points than found at first would need more,
  and the step allows four.
- REVISION reads 0 on both 1.0 and 1.1, so those two cannot be told apart by
  register (integration notes, Table reload).
- The 1.0 stages and the hand-off SPEF still extract with the router's own
  rules reader; the flat and clock checks and the ECO stages extract as
  sign-off does.
- Size: the partition and the top's own logic synthesize above their first
  planned sizes (physical plan, Cells by unit).
- With sign-off's extraction, the top uses 6.917 ns after `u_seg4`'s segment
  pins against the 6.95 ns budget, 0.033 ns of the 0.3 ns margin
  (`flat_timing_3`). No budget is exceeded, and the one rebudget stands.
- Skew is read between arrivals midway between early and late. The timer's
  derated spread is larger (0.83 ns in `flat_timing_1`).
- The SRAM address and mask pins are held to 0.15 ns by the flow only; sign-off
  holds them to the SDC's design limit, since the timer takes no limit on a
  single pin.
- No metal density fill is drawn at either level. The mask comparison does not
  see zero-area shapes and treats texts as small boxes.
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
| `make ci` | lock, function checks, coverage and mutants of both levels on the committed sources, the partition through placement with its equivalence checks, early sign-off of both levels, the generated sign-off configuration, the floorplan and table port checks and their planted-fault tests |
| `make signoff` | both levels of the committed sources to GDS, the sign-off of each level, the own checks and the views (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make signoff-1.2` | release 1.2 as released, in its exported build tree: both levels, the ECOs of 1.1 and 1.2, sign-off, own checks, views, the mask comparison and the TRACKS_OFF tests (needs a full clone) |
| `make signoff-1.1`, `make signoff-1.0` | releases 1.1 and 1.0 as released, in the same tree (needs a full clone) |
| `make LEVEL=seg_finder final abstract` | the partition to GDS and its views for the top |
| `make LEVEL=oshakati_tf final` | the top to GDS |
| `make LEVEL=oshakati_tf checks` | the own checks on the routed layouts, flat timing included |
| `make mutant-lockstep` | the partition's surviving mutants, edited into the RTL, in lockstep with the unchanged partition (`-test` runs mutants known to differ) |
| `make generated` | the partition's sign-off budget rows and feed points |
| `make views` | the hand-off views below |
| `make table-port-check` | the bench's collide run with the table port assertion (`-test` plants a fault) |

In the exported tree (`build/release_1x/tree`), its own README lists the
targets of the 1.x ECOs, such as `differences-test`, `metal-eco-test`,
`mask-layers` and `tracks-off-check`.

`build/` holds every result and is not committed.

## Hand-off views

`make signoff-1.2` writes the views of release 1.2 into the exported tree, the
partition's into `build/release_1x/tree/build/seg_finder/abstract/` and the
top's into `build/release_1x/tree/build/oshakati_tf/abstract_release_1_2/`.
`make signoff` and `make views` write those of the committed sources into
`build/seg_finder/abstract/` and `build/oshakati_tf/abstract/`:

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
| `rtl/` | package, wrappers, partition, top: the 1.2 sources |
| `model/`, `tb/` | reference model and testbench of 1.2, equal to the specification's locked copies |
| `constraints/` | SDC by level and mode, the partition's port budget table |
| `flow/` | flow settings and hooks by level |
| `scripts/`, `tests/` | the project's own checks, generators and their test inputs |
| `signoff/` | sign-off configuration of both levels, locked limits, generated rows and pending items (the 1.x releases' configurations stand in their build tree) |
| `runs/` | the run table, the recorded sign-off figures and a record of each run that decided something |
| `tools/` | tool set-up, synthesis script and versions |
