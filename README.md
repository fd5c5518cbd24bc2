# Oshakati-TF

Oshakati-TF is the cathode-strip endcap muon track finder of the sector trigger
ASIC, built in sky130hd at 80.16 MHz. One block covers a 10-degree wedge. Four
copies of one hardened station partition (`seg_finder`, `u_seg1` to `u_seg4`)
find segments in each station's six-layer hit image, and the top level
(`oshakati_tf`) converts them to global coordinates through four coordinate
tables, finds up to three tracks per crossing in four zones, assigns their pT
from three pT tables and sends them north. Hits in to tracks out takes 22
cycles, and a new image enters every two cycles.

![Routed top level of release 2.0](doc/oshakati_tf_layout.png)
## Releases

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | `b21121c` (layouts built at `954cfed`) | `release_1` | first release: both levels signed off |
| 1.1 | `cb3dc68` | `release_1_1` | pT field D5 at shift 5 for two-station tracks, as a scripted ECO of the routed 1.0 top; 460 spare gates; the five points of the release review |
| 1.2 | `13fa1ce` | `release_1_2` | TRACKS_OFF (CONTROL bit 8) and REVISION (INFO 11:8, value 1), as a metal-only ECO on 13 spare gates of the 1.1 top; the four points of the 1.1 release review |
| 2.0 | `d769085` | `release_2_0` | new base layers of both levels with the function of 1.2: clock gating, smaller comparator and rank logic, one buffer and one delay cell per hit bit, spares in the partition, sign-off's extraction in every stage, partition budgets derived again |

**Release 2.0 is signed off.** One `make signoff SIGNOFF_FLAGS=--release` on a clean clone of
commit `16d5bf7`, with an empty `build/` and the specification's locked limits beside it (run
`release_2_0_clean`), built both levels from committed files and gave SIGNOFF PASS for
`seg_finder` and `oshakati_tf` with the release bars, the lock check and the record check. It
passed the project's own checks on the routed layouts (scan shift through all 72 chains,
four-state reset, insertion and skew, flat timing across both levels) and built the views: MAKE
SIGNOFF PASS in 50 minutes. Its routed layouts equal those of the release run `release_2_0` at
the release commit `d769085` (DEF byte for byte, GDS but for time stamps), whose figures
`runs/signoff.csv` records. `runs/release_2_0.rst` is the release record with 1.2 beside it, and
`runs/release_2_0_clean.rst` the clean run. After the build machine was replaced, the same
command on a clean clone of commit `6fadbc0` on the new machine (run `release_2_0_head`, 82
minutes) gave the same verdicts and the same figures (`runs/release_2_0_head.rst`).
CI (`.ci/run` on a clean clone with an empty HOME, 4 threads) passed at `6fadbc0` on the new
machine in 1,410 s, and at `ff2f2ef` on the old one in 939 s.

Every target of 2.0 is met. The RTL keeps the function of 1.2 at every port and register read
(release lockstep, three seeds of 300,000 cycles, and seen failing on three planted
differences), and INFO reads REVISION 1 as in 1.2, which is intended (integration notes).

Releases 1.0 to 1.2 are rebuilt from their build tree, commit `7c993f2`, which `make
signoff-1.2`, `make signoff-1.1` and `make signoff-1.0` export from the repository's history into
`build/release_1x/tree` and run there; **these targets need a full clone**. In the clone of
`release_2_0_clean`, after that run, each gave SIGNOFF PASS at both levels with the release bars
and the record check against the tree's own run table, and MAKE SIGNOFF PASS (runs
`release_1_2_clean`, `release_1_1_clean` and `release_1_clean`). In the clone of
`release_2_0_head`, on the new machine, all three did the same again (runs `release_1_2_head`,
`release_1_1_head` and `release_1_head`).

## Targets of release 2.0

Against `release_1_2_repeat` (commit `7c993f2`); 2.0 from run `release_2_0`.

| figure | 1.2 | 2.0 | target |
|---|---|---|---|
| standard-cell power of both levels, on the workload | 50.005 mW | 31.219 mW (-37.6%) | at most 45.0 mW |
| placed cells, partition, spares out | 24,506 | 20,707 (-15.5%) | at most 22,055 |
| placed cells, top, spares out | 38,807 | 34,093 (-12.1%) | at most 34,926 |
| setup slack at ss, partition / top / flat | +2.389 / +1.427 / +1.428 ns | +1.893 / +1.599 / +1.598 ns | at least +0.5 ns |
| hold slack at ff, partition / top / flat | +0.084 / +0.052 / +0.052 ns | +0.097 / +0.052 / +0.091 ns | met |

The partition's 20,707 cells are 21,037 placed less its 330 spares; the top keeps its 460.
`runs/release_2_0.rst` gives both releases by unit and kind, cells and power.

## Targets and results

| target | specification | result (2.0) |
|---|---|---|
| main clock, setup at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty | 12.475 ns | partition +1.893 ns; top +1.599 ns; flat across both levels +1.598 ns |
| hold at ff_n40C_1v95, 0.05 ns uncertainty | met | partition +0.097 ns; top +0.052 ns; flat +0.091 ns |
| scan shift mode, 50 ns | met | partition +23.28 / +0.097 ns; top +10.505 / +0.052 ns; flat +10.505 / +0.052 ns (setup at ss / hold at ff) |
| insertion, `clk` pin to any flop or SRAM clock pin, flat | at most 6.0 ns | 5.089 to 5.490 ns at ss, 2.762 to 3.001 at tt, 1.820 to 1.985 at ff |
| skew across the block, flat | at most 0.7 ns | 0.382 ns at ss, 0.227 at tt, 0.157 at ff |
| mean clock arrival at ss, the specification's window proposed to chip integration | 4.6 to 5.4 ns | 5.10 ns at the top's registers; 4.85 to 5.00 ns at the partitions' |
| latency, hits in to tracks out | at most 22 cycles | 22 |
| throughput | at most 2 cycles per image | 2.0 |
| partition starting utilization | 50% | 50% of the synthesized area sizes the core; 54.7% placed |
| channels between partitions | at most 25 um | 20.24 um |
| scan chains | at most 400 flops, none across a partition or clock | 72 chains; every chain shifted; spares on none |
| static IR drop per rail | 3% (partition 1%, top 2%) | partition 0.035%; top 0.22% (4.0 mV) |
| global route before detailed routing | no overflow | partition 0 edges; top 14 edges over the capacity that the layer adjustments leave, each with free tracks |
| DRC and LVS | clean | 0 markers and LVS pass at both levels |
| coverage, lines and branches | 90% | partition 100% and 100%; top 100% and 98.4% |
| mutants caught, all and control | 85% and 70% | partition 90% and 80%; top 86.7% and 90% |
| size | 45,000 and 64,000 cells | partition 18,728; top's own logic 27,861; all levels 102,696 |
| die | at most 505,000 and 5,365,000 um2 | partition 489.90 x 976.48 um; top 2,040.56 x 2,521.44 um |

SRAM figures rest on the macros' typical-only view and are estimates. The flat figures
come from the project's flat timing check on the 2.0 layouts, which extracts as sign-off
does, in run `release_2_0_clean`; the insertion and skew figures come from the clock insertion
check of the same run.

## State

Closed in release 2.0 (physical plan, Recovery plan for release 2.0; `runs/recovery_2.rst`):
- R1 and R2, the hit path: each hit passes one buffer at the top's pin and one delay cell at the
  partition's pin, which is the partition's port buffer and its hold padding; the top's
  repeaters are gone, and the partition keeps 33 hold cells beside its 385 delay cells.
- R3, clock gating of register groups read on one cycle in two, at both levels, with the
  clock-gate wrapper and its test enable.
- R4, synthesis at high effort for the partition; the top stays at medium, which gave fewer
  cells there. Registers stay kept by name.
- R5, smaller logic with the same results: layer counts in `pattern_match`, the zone_match rank,
  the zone_merge key distance and the zone_image upper bank (568 registers fewer).
- R6, the top's repair buffers: three placements without them did not route, so they stay.
- R7, spares: 15 clusters of 22 cells in the partition (330), the top's 20 of 23 (460), made by
  the flow and placed by query (physical plan, Spare gates).
- The partition's scan enable tree of large buffers (171 in place of about 600).
- Sign-off's extraction in the routed ECO, the final report, the hand-off SPEF and the flat check.
- The partition's budgets derived again from flat timing of the 2.0 layouts
  (`runs/recovery_flat_1.rst`), the outlines from the new netlists at 50%, and the integration
  notes with the new footprints and `clk` pins.
- Function: the locked bench at RTL and on the synthesized and routed netlists of both levels
  (sign-off's bench and gatesim in `release_2_0`); the release lockstep of 1.2 against 2.0 at
  every port (`make release-lockstep`, `-test` with three planted differences); the equivalence
  of 2.0 against 1.2 step by step (`runs/equivalence_2_0.rst`, repeated from committed sources
  by `make release-equivalence`); a test for every mutant that survives the locked bench
  (`runs/mutants_3.rst`).
- Everything closed in 1.0 to 1.2 stays closed, with the 1.x build tree, the fold and the export
  targets.

Open and known weaknesses:
- The equivalence checker did not prove the whole of 2.0 equal to 1.2 in one job: it cannot pair
  registers that the change removed or now holds between reads, and the sequential job of the
  whole top ends undecided. Each step is proved or listed in `runs/equivalence_2_0.rst`, and
  equality at the ports rests on the lockstep and the bench.
- After the one rebudget the top's control inputs reach `u_seg4` 2.645 ns after its mean clock,
  0.445 ns beyond the 2.2 ns budget, and reach `u_seg2` 0.109 ns after it, 0.041 ns short of
  the 0.15 ns minimum. Flat setup and hold on those paths pass (+1.598 ns and +0.091 ns worst of
  the block), but the partition's own sign-off reads those inputs more kindly than flat timing.
  The rebudget was not repeated.
- The top's global route leaves 14 gcell edges over the capacity that the layer adjustments
  leave, each with free tracks; the route check now takes such a route, and detailed routing
  ends with no violation.
- Mutants that survive the locked bench: the partition's 8, 18, 28, 90, 93, 96 and 109, and the
  top's 1, 18, 19, 25, 98 and 107 (`runs/mutants_3.rst`). The partition's 18, 28 and 96 and the
  top's 25 are found by lockstep runs, and the top's 18 is proved to change no port from a reset
  on. The partition's 8, 90, 93 and 109, the top's 1, 98 and 107 (a pattern-match gate held open)
  and the top's 19 change no output in lockstep runs, but none is proved equal.
- The partition's hit delay cells switch with their hits and raise its combinational power to
  2.89 mW of its 5.73 mW, and its worst static drop to 0.035% (0.0094% in 1.2), at a delay cell
  by the south edge, where they stand along the pins; the power saving of the clock gates rests on the workload, which is
  idle most of the time, and would be smaller under continuous traffic.
- A write of TRACKS_OFF one cycle late would still meet the specification, so no test catches
  such a delay. REVISION reads 0 on both 1.0 and 1.1.
- Skew is read between arrivals midway between early and late. The SRAM address and mask pins
  are held to 0.15 ns by the flow only. No metal density fill is drawn at either level. The table
  port assertion runs in the simulator only.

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
| `make mutant-lockstep` | the partition's surviving mutants, edited into the RTL, in lockstep with the unchanged partition (`-test` finds mutants 18, 28 and 96) |
| `make release-lockstep` | the 1.2 RTL from the 1.x build tree beside `rtl/`, every output compared on both edges of both clocks (`-test` plants three differences; needs a full clone) |
| `make top-mutant-lockstep` | the top's surviving mutants in the release lockstep (`-test` finds mutant 25 and proves mutant 18 with the equivalence checker; needs a full clone) |
| `make release-equivalence` | the equivalence steps of 2.0 against 1.2 in the release record, from the 1.2 RTL, `rtl/` and the patches in `tests/cases/equivalence/`, each against its recorded outcome (`-test` plants one difference; needs a full clone) |
| `make generated` | the partition's sign-off budget rows and feed points |
| `make views` | the hand-off views below |
| `make table-port-check` | the bench's collide run with the table port assertion (`-test` plants a fault) |

In the exported tree (`build/release_1x/tree`), its own README lists the
targets of the 1.x ECOs, such as `differences-test`, `metal-eco-test`,
`mask-layers` and `tracks-off-check`.

`build/` holds every result and is not committed.

## Hand-off views

`make signoff` and `make views` write the views of release 2.0 into
`build/seg_finder/abstract/` and `build/oshakati_tf/abstract/`. `make signoff-1.2` writes those
of release 1.2 into the exported tree, the partition's into
`build/release_1x/tree/build/seg_finder/abstract/` and the top's into
`build/release_1x/tree/build/oshakati_tf/abstract_release_1_2/`.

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
| `rtl/` | package, wrappers, partition, top: the 2.0 sources, with the function of 1.2 |
| `model/`, `tb/` | reference model and testbench of 1.2, equal to the specification's locked copies |
| `constraints/` | SDC by level and mode, the partition's port budget table |
| `flow/` | flow settings and hooks by level |
| `scripts/`, `tests/` | the project's own checks, generators and their test inputs |
| `signoff/` | sign-off configuration of both levels, locked limits, generated rows and pending items (the 1.x releases' configurations stand in their build tree) |
| `runs/` | the run table, the recorded sign-off figures and a record of each run that decided something |
| `tools/` | tool set-up, synthesis script and versions |
