# Oshakati-TF

Oshakati-TF is the cathode-strip endcap muon track finder of the sector trigger
ASIC, built in sky130hd at 80.16 MHz. One block covers a 10-degree wedge. Four
copies of one hardened station partition (`seg_finder`, `u_seg1` to `u_seg4`)
find segments in each station's six-layer hit image, and the top level
(`oshakati_tf`) converts them to global coordinates through four coordinate
tables, finds up to three tracks per crossing in four zones, assigns their pT
from three pT tables and sends them north. Hits in to tracks out takes 22
cycles, and a new image enters every two cycles.

![Routed top level of release 2.5](doc/oshakati_tf_layout.png)
## Releases

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | `b21121c` (layouts built at `954cfed`) | `release_1` | first release: both levels signed off |
| 1.1 | `cb3dc68` | `release_1_1` | pT field D5 at shift 5 for two-station tracks, as a scripted ECO of the routed 1.0 top; 460 spare gates; the five points of the release review |
| 1.2 | `13fa1ce` | `release_1_2` | TRACKS_OFF (CONTROL bit 8) and REVISION (INFO 11:8, value 1), as a metal-only ECO on 13 spare gates of the 1.1 top; the four points of the 1.1 release review |
| 2.0 | `d769085` | `release_2_0` | new base layers of both levels with the function of 1.2: clock gating, smaller comparator and rank logic, one buffer and one delay cell per hit bit, spares in the partition, sign-off's extraction in every stage, partition budgets derived again |
| 2.1 | `f9b5e59` | `release_2_1` | the top's layout again from its clock tree on, honouring every port budget of the partition in all four places; a clock tree of clock cells; shift-mode budgets of 25 ns; a port budget check of every partition pin |
| 2.2 | `e27c863` | `release_2_2` | a new flag per held key, new candidates ranked first, candidates that share a segment merged; new layouts of both levels with smaller outlines; views with each level's OCV in their checks |
| 2.3 | not released (`75d2509`) | `release_2_3_record`, `signoff_top_2_3` | slots valid by the segments that the tracks of the previous crossing took, fresh candidates ranked between new ones and stretched copies; new layout of the top, partition of 2.2 |
| 2.4 | `162dfc7` | `release_2_4` | valid candidates first in the merge, one track for a muon at a zone boundary in one crossing or over two, spent segments that fit a muon sent in the previous crossing; new layout of the top, partition of 2.2 |
| 2.5 | not yet released (`d91fbcc`) | `release_2_5_record`; `release_2_5` unfinished | neighbouring-zone candidates merged, and sent muons carried on, by the fit of all their segments under the widest enabled pattern, so a bending muon at a zone boundary is sent once in one crossing or over two; new layout of the top, partition of 2.2; one open fault (F13) |

**Both levels of release 2.5 passed sign-off in the recorded run, with one open fault.** `make signoff
SIGNOFF_FLAGS=--record` on the tree of commit `e883063` (run `release_2_5_record`, 104 minutes)
gave SIGNOFF PASS for `seg_finder` (29 passed) and `oshakati_tf` (30 passed), passed the
project's own checks on both routed layouts (scan shift through 15 and 72 chains, four-state
reset, insertion and skew, flat timing across both levels, and the port budgets of every
partition pin) and built the views; this README gives its figures. The release run from a clean
clone of `d91fbcc` (`make signoff SIGNOFF_FLAGS=--release`, run `release_2_5`) did not finish:
it rebuilt both routed DEFs byte for byte (top `7acaf292...`, partition `b3e461f7...`) and gave
SIGNOFF PASS for `seg_finder` (30 passed, record and lock included), and the top had passed 22
checks, bench included, when the session ended it. **Release 2.5 is therefore not yet signed off
from a clean clone**; that run is the next work. Design review F13, a valid muon lost behind three invalid candidates of its zone,
is not mended (Open and known weaknesses below). `runs/build_2_5.rst` records the builds and
these runs.

Releases 2.4, 2.2, 2.1, 2.0 and 1.0 to 1.2 were signed off from clean clones of their commits by the
runs in the table, whose records are in `runs/`. The faults found in each release's function,
and the release that mends them, are in the design review. Release 2.0 is built again from its
own commit by `make signoff-2.0`, which exports `d769085` into `build/release_2_0/tree` and runs
its `make signoff` there (`make release-2-0-layouts` for its layouts alone). Releases 1.0 to 1.2
are rebuilt from their build tree, commit `7c993f2`, which `make signoff-1.2`, `make signoff-1.1`
and `make signoff-1.0` export into `build/release_1x/tree`. **These targets need a full clone.**
The 1.x targets last passed in the clone of `release_2_0_head` (runs `release_1_2_head`,
`release_1_1_head` and `release_1_head`), and the export they run has not changed since. `make
release-2-0-layouts` rebuilt the 2.0 layouts of both levels byte for byte (run `equivalence_2_1`);
`make signoff-2.0` itself was not run.

## Targets of release 2.5

Against 2.4 (run `release_2_4_record`); 2.5 from run `release_2_5_record` (layouts of commit
`d91fbcc`, the RTL of `ff45d1d`).

| figure | 2.4 | 2.5 | target |
|---|---|---|---|
| cases of the design review F11 and F12 and their sweeps | fail (run `old_rtl_bench_2_5`) | pass | pass |
| case of F13, a valid muon behind three invalid candidates of its zone (`make bench-misses`) | fails | fails | pass (not met) |
| cases of F1 to F10 and of S1 and S2 | pass | pass | pass |
| top mutants caught, all and control | 90% and 90% (`mut24`, `release_2_4`) | 93.3% and 90% | 85% and 70% |
| port budgets, least margin over every port, instance, mode and corner | +0.049 ns (hits minimum at `u_seg2`, ss) | +0.025 ns (hits minimum at `u_seg1`, ss) | at least 0 ns |
| setup slack at ss, partition / top / flat | +2.030 / +1.178 / +1.178 ns | +2.030 / +1.404 / +1.402 ns | at least +0.5 ns |
| hold slack, partition / top / flat (worst mode and corner) | +0.108 / +0.085 / +0.084 ns | +0.108 / +0.084 / +0.084 ns | met |
| flops on the top's `clk` chains, longest chain | 4,358, 397 | 4,364, 397 | at most 400 a chain |
| synthesized cells, partition / top's own | 17,346 / 46,004 | 17,346 / 46,504 | at most 45,000 / 64,000 |
| global route, gcell edges over the adjusted capacity (each with free tracks) | 154 | 199 | no overflow (not met) |
| power of the top with partitions and SRAMs, on the workload | 95.583 mW | 95.484 mW | none set |

The pairwise fit of the crossing's segments and the per-slot fit bits add about 500 cells to the
top's synthesis. The slot pattern register goes and the valid and carried bits of each slot come,
so the `clk` chains grow by 6 flops. The partition is that of 2.2.

## Targets and results

| target | specification | result (2.5) |
|---|---|---|
| main clock, setup at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty | 12.475 ns | partition +2.030 ns; top +1.404 ns; flat across both levels +1.402 ns |
| hold at ff_n40C_1v95, 0.05 ns uncertainty | met | partition +0.108 ns; top +0.084 ns; flat +0.084 ns |
| scan shift mode, 50 ns | met | partition +18.465 / +0.108 ns; flat +10.516 / +0.084 ns (setup at ss / hold at ff) |
| port budgets of the partition, every port of every instance, both modes, ss, tt and ff | met | least margin +0.025 ns (hits minimum, ss); control +0.314 / +0.066 ns |
| insertion, `clk` pin to any flop or SRAM clock pin, flat | at most 6.0 ns | 5.268 to 5.564 ns at ss |
| skew across the block, flat | at most 0.7 ns | 0.282 ns at ss, 0.181 at tt, 0.142 at ff |
| mean clock arrival at ss, the specification's window proposed to chip integration | 4.6 to 5.4 ns | 5.125 ns at the top's port registers (sign-off) |
| latency, hits in to tracks out | at most 22 cycles | 22 |
| throughput | at most 2 cycles per image | 2.0 |
| partition starting utilization | 50% | 50% of the synthesized area sizes the core; 53.6% placed |
| channels between partitions | at most 25 um | 20.24 um |
| scan chains | at most 400 flops, none across a partition or clock | 72 chains, the longest 397 flops; every chain shifted; spares on none |
| static IR drop per rail | 3% (partition 1%, top 2%) | partition 0.030%; top 0.222% (3.99 mV) |
| global route before detailed routing | no overflow | partition 0 edges; top 199 edges over the capacity that the layer adjustments leave, each with free tracks (not met) |
| DRC and LVS | clean | 0 markers and LVS pass at both levels |
| coverage, lines and branches | 90% | partition 100% and 100%; top 100% and 98.5% |
| mutants caught, all and control | 85% and 70% | partition 90% and 80%; top 93.3% and 90% (run `release_2_5_record`) |
| size | 45,000 and 64,000 cells | partition 17,346; top's own logic 46,504 (synthesis) |
| die | at most 478,400 and 5,145,200 um2 | partition 474.72 x 946.56 um; top 1,979.84 x 2,488.80 um |

SRAM figures rest on the macros' typical-only view and are estimates. The flat, port budget,
insertion and skew figures come from the project's own checks on the 2.5 layouts, which extract
as sign-off does, in runs `top_25` and `release_2_5_record`.

## State

Closed in release 2.5 (specification, Best three and merge and Sent tracks; design review, F11
and F12):
- Two candidates of neighbouring zones are one muon when every segment that matches one fits
  every segment that matches the other under the widest pattern that `STRAIGHT_EN` enables, which
  is when one key of one zone would hold them all. A bending muon whose two parts each choose
  pattern 0 at a zone boundary now gives one track, as inside one zone.
- A candidate whose taken segments all fit every segment of a slot of the previous crossing that
  holds a sent muon, under the widest enabled pattern, carries that muon on and is not valid, and
  the segments of every slot that holds a sent muon are sent. The same muon with its stations in
  two crossings is sent once. One segment that does not fit, such as a second segment of a
  station more than one bin from the sent one, still shows a muon of its own.
- The bench's cases of F11 and F12 and the fit sweeps fail on the 2.4 RTL with the faults' own
  symptoms (run `old_rtl_bench_2_5`) and pass on 2.5, as do their one-zone variants, two guards
  that keep distinct muons apart, and the same cases under each widest pattern.

Not mended in release 2.5: F13, a valid muon left out of a zone's best three behind three
candidates that are sent invalid (see the first open item below).

Everything closed in 1.0 to 2.4 stays closed: the valid-first merge of 2.4, the sent segments of 2.3, the new flag and the
shared-segment merge of 2.2, the views with each level's OCV in their checks (`make
view-ocv-check`, in CI), the port budgets by mode and their check of every partition pin, the
clock tree of clock cells, the recovery of 2.0, the 1.x build tree and the export targets.

Open and known weaknesses:
- Mutants that survive the top's bench: 1 and 18, and 98 and 107 in control (28 of 30 and 18 of
  20 caught, run `release_2_5_record`), as in 2.4 but for 19, now caught.
- **Open fault (design review, F13): a valid muon can be lost behind three invalid candidates of
  its zone.** A zone chooses its best three by U before the previous crossing's tracks are known,
  so in a zone with more than three candidates one that would be valid can be left out while the
  three kept are sent invalid, and the muon is never sent. Release 2.5 does not mend it. At one
  image every two cycles the previous crossing decides its tracks at the edge at which the next
  crossing's best three are loaded, and a choice by validity would need every candidate of a zone
  (ten or more in one zone image, `scripts/zone_candidates.py`) to reach the merge, or a longer
  latency than the 22 cycles allowed (specification, Sent tracks). The bench's `test=misses`
  holds the case and fails, on 2.4 and 2.5 alike; `make bench-misses` runs it outside sign-off's
  runs, since sign-off passes a bench only when every run passes.
- Cases that the rules leave are listed once, in the specification (Sent tracks, New flag).
- The merge's fit sweep probes the limit of each station against station 2 only. Station 2's
  window of 0 keeps every other pair within its limit whenever either candidate has station 2,
  and without it the two candidates would need two segments of one station within one bin, so
  the limits between stations 1, 3 and 4 are reached only inside those limits by the bench.
- The zone window sweep places its cases in zones 0 and 1 only, and sees a lost new bit through
  the loss of E and F together: a fault that drops E alone, or holds a window bit at 1, is not
  targeted.
- The reset of the spent bits (`zone_path.sv`) cannot be seen at the ports: the first crossing
  after a reset finds its spent bits anew from the match register, whose valid bits the reset
  clears, before anything reads them. A mutant that loses that reset would survive (none was
  drawn).
- The top's 11 `clk` chains hold 4,364 flops, 36 short of the 4,400 that chains of 400 allow.
- The shared-segment merge keeps the candidate ahead and drops the other's stations: in case F2
  the track is sent with stations 3 and 4, and station 1 is lost from its pT. The fit of
  neighbouring zones likewise sends the muon of F8 with stations 1 and 3 alone, and that of F11
  with stations 1 and 2, where one zone would send all four.
- The bench case "second of zone 0 behind zone 1" still passes, but its zone 0 candidate shares a
  segment with zone 1's and is removed by the merge, so it no longer tests a candidate left out as
  fourth by rank; the six zone-order cases still test that order.
- The simulator's C++ build of the bench takes 1 to 3 hours at its default optimization, because
  the test tasks are inlined into one coroutine of 42 MB; sign-off's build is not affected.
- The flow's budget model is stricter than the port budget check on the hits: its final report
  keeps +0.054 ns on them where the check gives +0.163 ns (run `top_24`). The hits' minimum has
  the least margin of any budget, +0.025 ns at ss (run `top_25`).
- The partition settings registers are placed by a hook after global placement, because the
  placer ignored a placement region for them (run `top_2_2`).
- Segment bits that the top does not read (14 of 32 of each instance) have no path; the port
  budget check reports them as open rather than as timed (run `budget_check_2_0`).
- The equivalence checker did not prove the whole of 2.0 equal to 1.2 in one job (run
  `equivalence_2_0`); equality at the ports rests on the lockstep and the bench.
- The top's global route leaves 199 gcell edges over the capacity that the layer adjustments
  leave (2.4: 154), each with free tracks, and detailed routing ends with no violation (run
  `top_25`). The target of no overflow is not met.
- The partition's mutants 8, 12 and 19, and 90, 93, 96 and 109 in control, survive its bench (27
  of 30 and 16 of 20 caught, run `release_2_5_record`); its 12 and 19 have no test that catches
  them. The merge-order sweep reaches 32 of the 54 pairs of a candidate behind one of a higher
  zone, so a redraw onto another pair can survive. The lockstep and proof analyses of run
  `mutants_3` were made on the draw of 2.1 and were not repeated.
- The partition's hit delay cells switch with their hits and raise its combinational power to
  2.89 mW of its 5.73 mW, and its worst static drop to 0.035% (0.0094% in 1.2, run
  `release_1_1_head`), at a delay cell by the south edge (run `release_2_0_head`). The power
  saving of the clock gates rests on the workload, which is idle most of the time (run
  `recovery_2`). The SRAM clocks are not gated.
- A write of TRACKS_OFF one cycle late would still meet the specification, so no test catches
  such a delay. REVISION reads 0 on both 1.0 and 1.1, and 1 on 2.0 to 2.5.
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
| `make bench-misses` | the bench's listed misses (`test=misses`, the case of F13) on the bench that the top's last sign-off run built; it fails while the fault is open |
| `make table-port-check` | the bench's collide run with the table port assertion (`-test` plants a fault) |
| `make view-ocv-check` | a small block timed in a parent with the top's derates, flat and through a view that the view script writes, at ff and ss (`-test` writes the view without derates) |

`make release-lockstep`, `make release-equivalence`, `make release-2-1-equivalence`, `make
mutant-lockstep` and `make top-mutant-lockstep` compare `rtl/` or the routed top with releases
that have the function of 1.2, or edit the surviving mutants of the 2.1 draw into the RTL. The
function of 2.2 to 2.5 differs, so on this tree they are expected to fail. They stay, outside the build
and CI, to repeat the records of 2.0 and 2.1, and run as recorded at commit `f9b5e59`.

In the exported tree (`build/release_1x/tree`), its own README lists the
targets of the 1.x ECOs, such as `differences-test`, `metal-eco-test`,
`mask-layers` and `tracks-off-check`.

`build/` holds every result and is not committed.

## Hand-off views

`make signoff` and `make views` write the views of release 2.5 into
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
| `rtl/` | package, wrappers, partition, top: the sources of 2.5 |
| `model/`, `tb/` | reference model and testbench of 2.5 (the specification's locked copies, those of 1.2, no longer bind them) |
| `constraints/` | SDC by level and mode, the partition's port budget table |
| `flow/` | flow settings and hooks by level |
| `scripts/`, `tests/` | the project's own checks, generators and their test inputs |
| `signoff/` | sign-off configuration of both levels, locked limits, generated rows and pending items (the 1.x releases' configurations stand in their build tree) |
| `runs/` | the run table, the recorded sign-off figures and a record of each run that decided something |
| `tools/` | tool set-up, synthesis script and versions |
