# Oshakati-TF

Oshakati-TF is the cathode-strip endcap muon track finder of the sector trigger
ASIC, built in sky130hd at 80.16 MHz. One block covers a 10-degree wedge. Four
copies of one hardened station partition (`seg_finder`, `u_seg1` to `u_seg4`)
find segments in each station's six-layer hit image, and the top level
(`oshakati_tf`) converts them to global coordinates through four coordinate
tables, finds up to three tracks per crossing in four zones, assigns their pT
from three pT tables and sends them north. Hits in to tracks out takes 22
cycles, and a new image enters every two cycles.

![Routed top level of release 2.3](doc/oshakati_tf_layout.png)
## Releases

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | `b21121c` (layouts built at `954cfed`) | `release_1` | first release: both levels signed off |
| 1.1 | `cb3dc68` | `release_1_1` | pT field D5 at shift 5 for two-station tracks, as a scripted ECO of the routed 1.0 top; 460 spare gates; the five points of the release review |
| 1.2 | `13fa1ce` | `release_1_2` | TRACKS_OFF (CONTROL bit 8) and REVISION (INFO 11:8, value 1), as a metal-only ECO on 13 spare gates of the 1.1 top; the four points of the 1.1 release review |
| 2.0 | `d769085` | `release_2_0` | new base layers of both levels with the function of 1.2: clock gating, smaller comparator and rank logic, one buffer and one delay cell per hit bit, spares in the partition, sign-off's extraction in every stage, partition budgets derived again |
| 2.1 | `f9b5e59` | `release_2_1` | the top's layout again from its clock tree on, honouring every port budget of the partition in all four places; a clock tree of clock cells; shift-mode budgets of 25 ns; a port budget check of every partition pin |
| 2.2 | `e27c863` | `release_2_2` | a new flag per held key, new candidates ranked first, candidates that share a segment merged; new layouts of both levels with smaller outlines; views with each level's OCV in their checks |
| 2.3 | not released | `release_2_3_record`, `signoff_top_2_3` | slots valid by the segments that the tracks of the previous crossing took, fresh candidates ranked between new ones and stretched copies; new layout of the top, partition of 2.2 |

**Both levels of release 2.3 are signed off; its release run is still to be made.** The
recorded run (`make signoff SIGNOFF_FLAGS=--record` at commit `2bcd3cb`, run
`release_2_3_record`, 57 minutes) gave SIGNOFF PASS for `seg_finder` (29 passed), passed the
project's own checks on both routed layouts (scan shift through 15 and 72 chains, four-state
reset, insertion and skew, flat timing across both levels, and the port budgets of every
partition pin) and built the views, but the top failed its mutant check (25 of 30 caught): two
mutants of the new image's windows change only the rank of a candidate, which the bench's zone
window sweep did not check. With the sweep checking the rank (commit `81a7a20`), one whole
`signoff run signoff/oshakati_tf.toml` on the same layout at commit `427a486` (run
`signoff_top_2_3`) gave SIGNOFF PASS for `oshakati_tf` (31 passed), with 27 of 30 mutants caught and
the record check against `release_2_3_record`. No release run from a clean clone was made.
`runs/build_2_3.rst` records the builds and these runs.

**Release 2.2 is signed off.** One `make signoff SIGNOFF_FLAGS=--release` on a clean clone of
commit `e27c863` (run `release_2_2`, 50 minutes) gave SIGNOFF PASS for `seg_finder` (30 passed)
and `oshakati_tf` (31 passed) with the release bars, the lock check and the record check, passed
the project's own checks and built the views (`runs/release_2_2.rst`). Its function had three
faults, which 2.3 mends in the top (design review, F5 to F7): a muon whose first stations came
alone, or that found no free slot, was never sent, and one whose segment crossed a zone boundary
as its layers arrived was sent twice.

Release 2.1 is signed off (run `release_2_1`, clean clone of `f9b5e59`: SIGNOFF PASS for both
levels with the release bars, MAKE SIGNOFF PASS; `runs/release_2_1.rst`). Its function had three
faults, which 2.2 mends (design review, F1 to F3): a new track could be pushed out by stretched
copies of older muons, one muon seen by two zones through different stations was sent as two
tracks, and a muon whose layers or stations arrived over two or three crossings was sent in
each. Its Liberty views carried no on-chip variation in their checks (F4).

Release 2.0 is built again from its own commit by `make signoff-2.0`, which exports `d769085`
into `build/release_2_0/tree` and runs its `make signoff` there (`make release-2-0-layouts` for
its layouts alone). Releases 1.0 to 1.2 are rebuilt from their build tree, commit `7c993f2`,
which `make signoff-1.2`, `make signoff-1.1` and `make signoff-1.0` export into
`build/release_1x/tree`. **These targets need a full clone.** `make signoff-1.2` was not run from the clones of
`release_2_1` and `release_2_2`; the 1.x targets last passed in the clone of `release_2_0_head` (runs
`release_1_2_head`, `release_1_1_head` and `release_1_head`), and the export they run has not
changed since. `make
release-2-0-layouts` rebuilt the 2.0 layouts of both levels byte for byte (run
`equivalence_2_1`); `make signoff-2.0` itself was not run.

## Targets of release 2.3

Against `release_2_2`; 2.3 from run `release_2_3_record` (layouts of commit `2bcd3cb`).

| figure | 2.2 | 2.3 | target |
|---|---|---|---|
| cases of the design review F5 to F7 | 3 of 3 fail (run `old_rtl_bench_2_3`) | 3 of 3 pass | pass |
| cases of F1 to F3 and of S1 and S2 | pass | pass | pass |
| top mutants caught, all and control | 86.7% and 90% | 83.3% and 90% at `release_2_3_record`; 90% and 90% with the rank sweep (`mut23`) | 85% and 70% |
| port budgets, least margin over every port, instance, mode and corner | +0.060 ns (hits minimum at `u_seg4`, ss) | +0.059 ns (hits minimum at `u_seg4`, ss) | at least 0 ns |
| setup slack at ss, partition / top / flat | +2.030 / +1.588 / +1.586 ns | +2.030 / +1.420 / +1.421 ns | at least +0.5 ns |
| hold slack, partition / top / flat (worst mode and corner) | +0.108 / +0.080 / +0.080 ns | +0.108 / +0.058 / +0.058 ns | met |
| flops on the top's `clk` chains, longest chain | 4,210, 383 | 4,389, 399 | at most 400 a chain |
| synthesized cells, partition / top's own | 17,346 / 37,907 | 17,346 / 39,205 | at most 45,000 / 64,000 |
| power of the top with partitions and SRAMs, on the workload | 94.707 mW | 95.521 mW | none set |

The sent segments, the phi-bin comparison and the fresh flag add 179 flops and about 1,300 cells
to the top's synthesis; the partition is that of 2.2. The steps to this layout are in
`runs/build_2_3.rst`.

## Targets and results

| target | specification | result (2.3) |
|---|---|---|
| main clock, setup at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty | 12.475 ns | partition +2.030 ns; top +1.420 ns; flat across both levels +1.421 ns |
| hold at ff_n40C_1v95, 0.05 ns uncertainty | met | partition +0.108 ns; top +0.088 ns; flat +0.088 ns |
| scan shift mode, 50 ns | met | partition +18.465 / +0.108 ns; flat +10.434 / +0.058 ns (setup at ss / hold at ff) |
| port budgets of the partition, every port of every instance, both modes, ss, tt and ff | met | least margin +0.059 ns (hits minimum, ss); control +0.177 / +0.112 ns |
| insertion, `clk` pin to any flop or SRAM clock pin, flat | at most 6.0 ns | 5.027 to 5.393 ns at ss |
| skew across the block, flat | at most 0.7 ns | 0.348 ns at ss, 0.190 at tt, 0.135 at ff |
| mean clock arrival at ss, the specification's window proposed to chip integration | 4.6 to 5.4 ns | 5.005 ns at the top's port registers (sign-off); 4.900 to 4.946 ns at the partitions' registers |
| latency, hits in to tracks out | at most 22 cycles | 22 |
| throughput | at most 2 cycles per image | 2.0 |
| partition starting utilization | 50% | 50% of the synthesized area sizes the core; 53.6% placed |
| channels between partitions | at most 25 um | 20.24 um |
| scan chains | at most 400 flops, none across a partition or clock | 72 chains, the longest 399 flops; every chain shifted; spares on none |
| static IR drop per rail | 3% (partition 1%, top 2%) | partition 0.030%; top 0.221% (3.98 mV) |
| global route before detailed routing | no overflow | partition 0 edges; top 54 edges over the capacity that the layer adjustments leave, each with free tracks |
| DRC and LVS | clean | 0 markers and LVS pass at both levels |
| coverage, lines and branches | 90% | partition 100% and 100%; top 100% and 98.5% |
| mutants caught, all and control | 85% and 70% | partition 93.3% and 80%; top 90% and 90% (run `mut23`; 83.3% at `release_2_3_record`) |
| size | 45,000 and 64,000 cells | partition 17,346; top's own logic 39,205 (synthesis) |
| die | at most 478,400 and 5,145,200 um2 | partition 474.72 x 946.56 um; top 1,979.84 x 2,488.80 um |

SRAM figures rest on the macros' typical-only view and are estimates. The flat, port budget,
insertion and skew figures come from the project's own checks on the 2.3 layouts, which extract
as sign-off does, in run `release_2_3_record`; the shift-mode hold of +0.058 ns is the top's
`ctl_clk` scan input.

## State

Closed in release 2.3 (specification, Straightness patterns and Sent tracks; design review, F5
to F7):
- A muon is sent once, in the first crossing in which one of its candidates takes a new segment
  and finds a slot. The top carries from each crossing to the next the segments that its valid
  tracks took, and a slot is valid when its track takes a new segment, at most one spent segment
  and two that are not spent. A fresh candidate, with a new station and two old ones, ranks
  between new candidates and stretched copies. A new muon whose candidate also takes two
  stretched stations of an older muon that was sent is not sent. The specification lists this
  case and the others that the rules leave, under Sent tracks. The bench's cases of F5 to F7 fail
  on the 2.2 RTL with the faults' own symptoms and pass on 2.3 (run `old_rtl_bench_2_3`); the
  cases of F1 to F3, S1 and S2 still pass.

Closed in release 2.2 and still closed (design review, F1 to F4): a new flag per held key, the
merge of candidates that share a segment, views with each level's OCV in their checks (`make
view-ocv-check`, in CI), the reset comments, and every port budget of the partition honoured
with the partition settings registers placed over the row.

Closed in release 2.1 and still closed (physical plan, Port budgets; design review, D1 to D5):
budgets by mode, the port budget check of every partition pin, budget scenes in the top's flow
with no exception on a partition pin, a clock tree of clock cells. Everything closed in 1.0 to
2.0 stays closed: the recovery of 2.0, the 1.x build tree and the export targets.

Open and known weaknesses:
- Release 2.3 has no release run from a clean clone with the release bars: the partition is
  signed off by `release_2_3_record` and the top by `signoff_top_2_3`, each in this tree.
- Cases that the rules leave are listed once, in the specification (Sent tracks, New flag). A
  slot is still taken by a candidate that turns out invalid, such as the later stations of a
  sent muon in a neighbouring zone, and can push a valid candidate out of the three slots.
- The zone window sweep places its cases in zones 0 and 1 only, and sees a lost new bit through
  the loss of E and F together: a fault that drops E alone, or holds a window bit at 1, is not
  targeted (run `mut23`).
- The reset of the sent segments (`pt_assign.sv`) cannot be seen at the ports, because a reset
  also clears the valid bits of the match register, so nothing is spent in the first crossing
  after it whatever the sent bits hold; a mutant that loses that reset would survive (none was
  drawn).
- The top's 11 `clk` chains hold 4,389 flops, 11 short of the 4,400 that chains of 400 allow
  (runs `top_23_keys` to `top_23_rank`).
- The shared-segment merge keeps the candidate ahead and drops the other's stations: in case F2
  the track is sent with stations 3 and 4, and station 1 is lost from its pT.
- The bench case "second of zone 0 behind zone 1" still passes, but its zone 0 candidate now
  shares a segment with zone 1's and is removed by the merge, so it no longer tests a candidate
  left out as fourth by rank; the six zone-order cases still test that order.
- The simulator's C++ build of the bench takes 1 to 3 hours at its default optimization, because
  the test tasks are inlined into one coroutine of 31 MB; sign-off's build is not affected.
- The flow's budget model is stricter than the port budget check on the hits: its final report
  reads the hits of `u_seg2` 0.066 ns over their maximum where the check passes them with
  +0.166 ns (run `top_23_rank`). The hits' minimum has the least margin of any budget, +0.059 ns
  at ss.
- The partition settings registers are placed by a hook after global placement, because the
  placer ignored a placement region for them (run `top_2_2`).
- Segment bits that the top does not read (14 of 32 of each instance) have no path; the port
  budget check reports them as open rather than as timed (run `budget_check_2_0`).
- The equivalence checker did not prove the whole of 2.0 equal to 1.2 in one job (run
  `equivalence_2_0`); equality at the ports rests on the lockstep and the bench.
- The top's global route leaves 54 gcell edges over the capacity that the layer adjustments
  leave, each with free tracks (1 in 2.2), and detailed routing ends with no violation (run
  `top_23_rank`).
- Mutants that survive the bench in sign-off's draw on the 2.3 RTL: the partition's 8, 19, 90,
  93, 96 and 109 (28 of 30 and 16 of 20 caught, run `release_2_3_record`), and the top's 1, 18
  and 19, and 98 and 107 in control (27 of 30 and 18 of 20, run `mut23`). The partition's 19 has
  no test that catches it. The merge-order sweep reaches 25 of the 54 pairs of a candidate behind
  one of a higher zone, so a redraw onto another pair can survive. The lockstep and proof
  analyses of run `mutants_3` were made on the draw of 2.1 and were not repeated.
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

`make release-lockstep`, `make release-equivalence`, `make release-2-1-equivalence`, `make
mutant-lockstep` and `make top-mutant-lockstep` compare `rtl/` or the routed top with releases
that have the function of 1.2, or edit the surviving mutants of the 2.1 draw into the RTL. The
function of 2.2 and 2.3 differs, so on this tree they are expected to fail. They stay, outside the build
and CI, to repeat the records of 2.0 and 2.1, and run as recorded at commit `f9b5e59`.

In the exported tree (`build/release_1x/tree`), its own README lists the
targets of the 1.x ECOs, such as `differences-test`, `metal-eco-test`,
`mask-layers` and `tracks-off-check`.

`build/` holds every result and is not committed.

## Hand-off views

`make signoff` and `make views` write the views of release 2.3 into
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
| `rtl/` | package, wrappers, partition, top: the sources of 2.3 |
| `model/`, `tb/` | reference model and testbench of 2.3 (the specification's locked copies, those of 1.2, no longer bind them) |
| `constraints/` | SDC by level and mode, the partition's port budget table |
| `flow/` | flow settings and hooks by level |
| `scripts/`, `tests/` | the project's own checks, generators and their test inputs |
| `signoff/` | sign-off configuration of both levels, locked limits, generated rows and pending items (the 1.x releases' configurations stand in their build tree) |
| `runs/` | the run table, the recorded sign-off figures and a record of each run that decided something |
| `tools/` | tool set-up, synthesis script and versions |
