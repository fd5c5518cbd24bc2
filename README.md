# Oshakati-TF

Oshakati-TF is the cathode-strip endcap muon track finder of the sector trigger
ASIC, built in sky130hd at 80.16 MHz. One block covers a 10-degree wedge. Four
copies of one hardened station partition (`seg_finder`, `u_seg1` to `u_seg4`)
find segments in each station's six-layer hit image, and the top level
(`oshakati_tf`) converts them to global coordinates through four coordinate
tables, finds up to three tracks per crossing in four zones, assigns their pT
from three pT tables and sends them north. Hits in to tracks out takes 22
cycles, and a new image enters every two cycles.

![Routed top level of release 2.1](doc/oshakati_tf_layout.png)
## Releases

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | `b21121c` (layouts built at `954cfed`) | `release_1` | first release: both levels signed off |
| 1.1 | `cb3dc68` | `release_1_1` | pT field D5 at shift 5 for two-station tracks, as a scripted ECO of the routed 1.0 top; 460 spare gates; the five points of the release review |
| 1.2 | `13fa1ce` | `release_1_2` | TRACKS_OFF (CONTROL bit 8) and REVISION (INFO 11:8, value 1), as a metal-only ECO on 13 spare gates of the 1.1 top; the four points of the 1.1 release review |
| 2.0 | `d769085` | `release_2_0` | new base layers of both levels with the function of 1.2: clock gating, smaller comparator and rank logic, one buffer and one delay cell per hit bit, spares in the partition, sign-off's extraction in every stage, partition budgets derived again |
| 2.1 | `f9b5e59` | `release_2_1` | the top's layout again from its clock tree on, honouring every port budget of the partition in all four places; a clock tree of clock cells; shift-mode budgets of 25 ns; a port budget check of every partition pin |

**Release 2.1 is signed off.** One `make signoff SIGNOFF_FLAGS=--release` on a clean clone of
commit `f9b5e59`, with an empty `build/` and the specification's locked limits beside it (run
`release_2_1`, 91 minutes), built both levels from committed files and gave SIGNOFF PASS for
`seg_finder` (30 passed) and `oshakati_tf` (31 passed) with the release bars, the lock check and
the record check. It passed the project's own checks on the routed layouts (scan shift through
all 72 chains, four-state reset, insertion and skew, flat timing across both levels, and the port
budgets of every partition pin) and built the views: MAKE SIGNOFF PASS. Its routed DEFs equal
those of the recorded run `release_2_1_record` (layouts of commit `b716ed7`), whose figures
`runs/signoff.csv` holds, and the partition's DEF equals release 2.0's. `runs/release_2_1.rst` is
the release record with 2.0 beside it. CI (`.ci/run` on a clean clone with an empty HOME, 4
threads) passed at `55f4b44` in 1,577 s.

Release 2.0 stays as released. Its own records showed that the partition's hand-off SDC stated
budgets that the top did not honour in every place: the port budget check, which reads every
port of every instance, fails on the 2.0 layouts, with the control inputs up to 2.221 ns late
(run `budget_check_2_0`). Release 2.1 keeps the function of 2.0 (same RTL, INFO REVISION 1, and
its routed top proved equal to 2.0's with every register paired) and the partition as built, and
builds the top again from its clock tree on, so that every budget is honoured at every port of
every instance, in both modes and at ss, tt and ff (runs `top_budget_1` to `top_budget_4`,
physical plan, Port budgets).

Release 2.0 is built again from its own commit by `make signoff-2.0`, which exports `d769085`
into `build/release_2_0/tree` and runs its `make signoff` there (`make release-2-0-layouts` for
its layouts alone). Releases 1.0 to 1.2 are rebuilt from their build tree, commit `7c993f2`,
which `make signoff-1.2`, `make signoff-1.1` and `make signoff-1.0` export into
`build/release_1x/tree`. **These targets need a full clone.** `make signoff-1.2` was not run from the clone of
`release_2_1`; the 1.x targets last passed in the clone of `release_2_0_head` (runs
`release_1_2_head`, `release_1_1_head` and `release_1_head`), and the export they run has not
changed since. `make
release-2-0-layouts` rebuilt the 2.0 layouts of both levels byte for byte (run
`equivalence_2_1`); `make signoff-2.0` itself was not run.

## Targets of release 2.1

Against `release_2_0` (its figures as repeated in run `release_2_0_head`); 2.1 from run
`release_2_1`.

| figure | 2.0 | 2.1 | target |
|---|---|---|---|
| port budgets, least margin over every port, instance, mode and corner | -2.221 ns (control at `u_seg3`, ss) | +0.026 ns (hits minimum at `u_seg4`, ss) | at least 0 ns |
| setup slack at ss, partition / top / flat | +1.893 / +1.599 / +1.598 ns | +1.893 / +1.230 / +1.228 ns | at least +0.5 ns |
| hold slack at ss, tt and ff, partition / top / flat (worst corner) | +0.097 / +0.052 / +0.091 ns | +0.097 / +0.089 / +0.089 ns | met |
| placed cells, top, spares out | 34,093 | 34,321 (+0.7%) | at most 34,926 |
| standard-cell power of both levels, on the workload | 31.219 mW | 31.065 mW | at most 45.0 mW |
| outlines, partition / top | 489.90 x 976.48 / 2,040.56 x 2,521.44 um | the same | those of 2.0 |

The partition is that of 2.0, byte for byte in its DEF, and its 20,707 cells and 5.728 mW stay.
The top's clock tree has 443 clock buffers and inverters of sizes 2 to 16 and three delay stages,
against 607 mostly general buffers in 2.0. `runs/release_2_1.rst` is the release record with 2.0
beside it: the budget table by mode, side and corner, each instance's flat slack, the top's
cells by kind and power, and the worst paths of each level and of flat timing.

## Targets and results

| target | specification | result (2.1) |
|---|---|---|
| main clock, setup at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty | 12.475 ns | partition +1.893 ns; top +1.230 ns; flat across both levels +1.228 ns |
| hold at ff_n40C_1v95, 0.05 ns uncertainty | met | partition +0.097 ns; top +0.089 ns; flat +0.089 ns |
| scan shift mode, 50 ns | met | partition +18.282 / +0.097 ns; top +10.521 / +0.089 ns; flat +10.522 / +0.089 ns (setup at ss / hold at ff) |
| port budgets of the partition, every port of every instance, both modes, ss, tt and ff | met | least margin +0.026 ns (hits minimum, ss); control +0.102 / +0.097 ns |
| insertion, `clk` pin to any flop or SRAM clock pin, flat | at most 6.0 ns | 5.028 to 5.455 ns at ss |
| skew across the block, flat | at most 0.7 ns | 0.406 ns at ss, 0.202 at tt, 0.150 at ff |
| mean clock arrival at ss, the specification's window proposed to chip integration | 4.6 to 5.4 ns | 5.03 ns at the top's registers; 4.93 to 5.04 ns at the partitions' |
| latency, hits in to tracks out | at most 22 cycles | 22 |
| throughput | at most 2 cycles per image | 2.0 |
| partition starting utilization | 50% | 50% of the synthesized area sizes the core; 54.7% placed |
| channels between partitions | at most 25 um | 20.24 um |
| scan chains | at most 400 flops, none across a partition or clock | 72 chains; every chain shifted; spares on none |
| static IR drop per rail | 3% (partition 1%, top 2%) | partition 0.035%; top 0.223% (4.01 mV) |
| global route before detailed routing | no overflow | partition 0 edges; top 12 edges over the capacity that the layer adjustments leave, each with free tracks |
| DRC and LVS | clean | 0 markers and LVS pass at both levels |
| coverage, lines and branches | 90% | partition 100% and 100%; top 100% and 98.4% |
| mutants caught, all and control | 85% and 70% | partition 90% and 80%; top 86.7% and 90% |
| size | 45,000 and 64,000 cells | partition 18,728; top's own logic 27,861; all levels 102,696 |
| die | at most 478,400 and 5,145,200 um2 | partition 489.90 x 976.48 um; top 2,040.56 x 2,521.44 um |

SRAM figures rest on the macros' typical-only view and are estimates. The flat, port budget,
insertion and skew figures come from the project's own checks on the 2.1 layouts, which extract
as sign-off does, in run `release_2_1`.

## State

Closed in release 2.1 (physical plan, Port budgets; design review, rows D1 to D5):
- Budgets by mode: each row of the partition's budget table names its mode and whether a path
  reaches its ports. The shift rows moved from 20 to 25 ns each way, because the top's own ports
  take 20 ns in shift mode; the partition was built again and its layout is byte-equal to 2.0's.
- The port budget check reads every port of every instance at ss, tt and ff in both modes, runs
  in `make LEVEL=oshakati_tf checks`, and fails on the 2.0 layouts (run `budget_check_2_0`) and on
  a planted shift budget (`budget-check-test`).
- The top's flow times each partition by a budgeted model beside its real view, and its repairs
  work to both; no path exception stands on a partition pin in the constraints that sign-off and
  chip integration read (runs `top_budget_1` to `top_budget_4`).
- The top's clock tree is built from clock buffers and inverters of sizes 2 to 16.
- Function: the RTL, model and bench are those of 2.0; the routed top of 2.1 is proved equal to
  2.0's with every register paired (`make release-2-1-equivalence`: 16,516 points equal, 0
  unequal, 0 undecided; its test inverts one register's input and fails).
- Everything closed in 1.0 to 2.0 stays closed: the recovery of 2.0 (physical plan, Recovery plan
  for release 2.0), the 1.x build tree and the export targets.

Open and known weaknesses:
- The flow's budget model counts the hits' input delay from the mean clock arrival at the top's
  own registers, as the top's constraints do, and there the hits reach the partitions 0.023 ns
  after their budget at ss (run `top_budget_4`). The port budget check counts it over every
  register of the block, partitions included, about 0.1 ns earlier, and passes them with +0.125
  ns. The hits' minimum has the least margin of any budget, +0.026 ns at ss (same run).
- Segment bits that the top does not read (14 of 32 of each instance) have no path; the port
  budget check reports them as open rather than as timed (run `budget_check_2_0`).
- The equivalence checker did not prove the whole of 2.0 equal to 1.2 in one job (run
  `equivalence_2_0`); equality at the ports rests on the lockstep and the bench.
- The top's global route leaves 12 gcell edges over the capacity that the layer adjustments leave,
  each with free tracks, and detailed routing ends with no violation (run `top_budget_4`).
- Mutants that survive the locked bench: the partition's 8, 18, 28, 90, 93, 96 and 109, and the
  top's 1, 18, 19, 25, 98 and 107 (run `mutants_3`). The partition's 18, 28 and 96 and the top's
  25 are found by lockstep runs, and the top's 18 is proved to change no port from a reset on.
  The partition's 8, 90, 93 and 109, the top's 1, 98 and 107 (a pattern-match gate held open) and
  the top's 19 change no output in lockstep runs, but none is proved equal.
- The partition's hit delay cells switch with their hits and raise its combinational power to
  2.89 mW of its 5.73 mW, and its worst static drop to 0.035% (0.0094% in 1.2, run
  `release_1_1_head`), at a delay cell by the south edge (run `release_2_0_head`). The power
  saving of the clock gates rests on the workload, which is idle most of the time (run
  `recovery_2`). The SRAM clocks are not gated.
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
| `make ci` | lock, function checks, coverage and mutants of both levels on the committed sources, the partition through placement with its equivalence checks, early sign-off of both levels, the generated sign-off configuration, the floorplan, table port and view OCV checks and their planted-fault tests |
| `make signoff` | both levels of the committed sources to GDS, the sign-off of each level, the own checks and the views (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make signoff-1.2` | release 1.2 as released, in its exported build tree: both levels, the ECOs of 1.1 and 1.2, sign-off, own checks, views, the mask comparison and the TRACKS_OFF tests (needs a full clone) |
| `make signoff-1.1`, `make signoff-1.0` | releases 1.1 and 1.0 as released, in the same tree (needs a full clone) |
| `make signoff-2.0` | release 2.0 as released, exported from its commit into `build/release_2_0/tree`: both levels, sign-off, own checks and views (needs a full clone) |
| `make release-2-0-layouts` | both levels of release 2.0 to GDS in that tree, without sign-off |
| `make release-2-1-equivalence` | the routed top of this tree against that of release 2.0, every register paired, with the partition and SRAMs compared at their pins (`-test` inverts one register's input; needs a full clone) |
| `make LEVEL=seg_finder final`, then `make LEVEL=seg_finder abstract` | the partition to GDS, then its views for the top (two calls, because the views are taken from the routed database only if it stands when make starts) |
| `make LEVEL=oshakati_tf final` | the top to GDS |
| `make LEVEL=oshakati_tf checks` | the own checks on the routed layouts, flat timing and the port budgets of every partition pin included (`budget-check`, `-test` plants a shift budget) |
| `make mutant-lockstep` | the partition's surviving mutants, edited into the RTL, in lockstep with the unchanged partition (`-test` finds mutants 18, 28 and 96) |
| `make release-lockstep` | the 1.2 RTL from the 1.x build tree beside `rtl/`, every output compared on both edges of both clocks (`-test` plants three differences; needs a full clone) |
| `make top-mutant-lockstep` | the top's surviving mutants in the release lockstep (`-test` finds mutant 25 and proves mutant 18 with the equivalence checker; needs a full clone) |
| `make release-equivalence` | the equivalence steps of 2.0 against 1.2 in the release record, from the 1.2 RTL, `rtl/` and the patches in `tests/cases/equivalence/`, each against its recorded outcome (`-test` plants one difference; needs a full clone) |
| `make generated` | the partition's sign-off budget rows and feed points |
| `make views` | the hand-off views below |
| `make table-port-check` | the bench's collide run with the table port assertion (`-test` plants a fault) |
| `make view-ocv-check` | a small block timed in a parent with the top's derates, flat and through a view that the view script writes, at ff and ss (`-test` writes the view without derates) |

In the exported tree (`build/release_1x/tree`), its own README lists the
targets of the 1.x ECOs, such as `differences-test`, `metal-eco-test`,
`mask-layers` and `tracks-off-check`.

`build/` holds every result and is not committed.

## Hand-off views

`make signoff` and `make views` write the views of release 2.1 into
`build/seg_finder/abstract/` and `build/oshakati_tf/abstract/`. `make signoff-1.2` writes those
of release 1.2 into the exported tree, the partition's into
`build/release_1x/tree/build/seg_finder/abstract/` and the top's into
`build/release_1x/tree/build/oshakati_tf/abstract_release_1_2/`.

| view | files |
|---|---|
| GDS, the top's with partitions and SRAMs merged | `LEVEL.gds` |
| LEF | `LEVEL.lef` |
| Liberty at ss, tt and ff, one session a corner, with the level's own OCV in its checks | `LEVEL_slow.lib`, `LEVEL_typ.lib`, `LEVEL_fast.lib` |
| netlist | `LEVEL.v` |
| SPEF at each corner | `LEVEL_slow.spef`, `LEVEL_typ.spef`, `LEVEL_fast.spef` |
| plain SDC by mode, the partition's with its final budgets | `LEVEL_func.sdc`, `LEVEL_shift.sdc` |

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, physical plan, integration notes, design review, layout pictures |
| `rtl/` | package, wrappers, partition, top: the sources of 2.0 and 2.1, with the function of 1.2 |
| `model/`, `tb/` | reference model and testbench of 1.2, equal to the specification's locked copies |
| `constraints/` | SDC by level and mode, the partition's port budget table |
| `flow/` | flow settings and hooks by level |
| `scripts/`, `tests/` | the project's own checks, generators and their test inputs |
| `signoff/` | sign-off configuration of both levels, locked limits, generated rows and pending items (the 1.x releases' configurations stand in their build tree) |
| `runs/` | the run table, the recorded sign-off figures and a record of each run that decided something |
| `tools/` | tool set-up, synthesis script and versions |
