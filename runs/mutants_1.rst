Surviving mutants of both levels
================================

Run ``mutants_1`` ran ``signoff run CONFIG --only design,bench,mutants -j 4`` on both levels,
with copies of ``signoff/oshakati_tf.toml`` and ``signoff/seg_finder.toml`` that read the
committed design files. The RTL is that of release 1.0 with the pT change of 1.1 (the two-station
difference D5 taken at shift 5 in ``pt_assign``). The reference model takes D5 at the same shift,
since without that change the workload, sweep, classes and config runs fail on the pT words of
two-station tracks. The first pass used the testbench as committed, and the second the testbench
with the cases below. Both passes drew the same mutants.

Both levels passed the check in the first pass, each with four survivors among the 30 and two
(top) or three (partition) among the 20 control mutants. These lines are from the first pass::

  PASS  mutants      2 of 2 items passed, 412 s                                  (seg_finder)
        note: survivor 0 (all): rtl/seg_finder/seg_select.sv:152: u_seg_select.middle_second[21]
              stuck at 1 in 'middle_second[i].rank >= middle_best[j].rank', ...
  PASS  mutants      2 of 2 items passed, 1058 s                                 (oshakati_tf)
        note: survivor 18 (all): rtl/top/oshakati_tf.sv:191: captured_straight_en[0] inverted
              (Yosys's $dff, pin Q, bit 0 of 4)

Survivors
---------

Mutants are named by the number that sign-off gave them in ``mutants/mutants.csv``.

=========== ==== ======= ================================= ===================================== ==========================
level       no.  draw    place                             change                                outcome
=========== ==== ======= ================================= ===================================== ==========================
seg_finder  0    all     ``seg_select.sv:152``             rank bit 0 of group 1's second stuck  caught by the group-order
                                                           at 1 where it meets later groups'     case
                                                           winners
seg_finder  10   all     ``pattern_match.sv:160``          ``~rst_n`` inverted in the enable of  equivalent (held ranks)
                                                           the held-rank clock gate
seg_finder  11   all     ``pattern_match.sv:100``          layer 6 of pattern 0 stuck at 0 in    caught by the four-layer
                                                           ``back[1]`` of keys 3 and 67          case
seg_finder  21   all     ``pattern_match.sv:140``          ``first[2]`` stuck at 0 in the        caught by the pattern-2
                                                           pattern order of keys 12 and 76       tie case
seg_finder  90   control ``hit_stretch.sv:68``             ``~rst_n`` stuck at 1 in the enable   equivalent (stretched
                                                           of the stretched-image gate           image)
seg_finder  93   control ``pattern_match.sv:160``          ``rst_n`` stuck at 1 in the enable    equivalent (held ranks)
                                                           of the held-rank gate
seg_finder  96   control ``ghost_cancel.sv:29``            reset of ``select_valid`` lost        equivalent under the
                                                                                                 minimum reset length
top         2    all     ``pattern_match.sv:160``          held-rank gate of ``u_seg3`` always   equivalent (held ranks)
                                                           enabled
top         4    all     ``zone_merge.sv:197``             zone 1's third candidate never ahead  caught by the zone-order
                                                           of zone 0's second                    case
top         18   all     ``oshakati_tf.sv:191``            bit 0 of ``captured_straight_en``     equivalent (copy timing)
                                                           inverted at its output
top         28   all     ``seg_select.sv:102``             rank bit 2 of slot 1 in group 7 of    survives, see below
                                                           ``u_seg2`` inverted in ``beats``
top         96   control ``pattern_match.sv:160``          held-rank gate of ``u_seg2`` always   equivalent (held ranks)
                                                           enabled
top         104  control ``pattern_match.sv:160``          held-rank gate of ``u_seg4`` always   equivalent (held ranks)
                                                           enabled
=========== ==== ======= ================================= ===================================== ==========================

New cases
---------

The cases are made in the sweep and review runs, so the number of runs stays at ten. Each
case is built from muons and coordinate words, and the testbench first asks the model whether
the crossing shows what the case needs, then checks the tracks against the model as in every
other scenario. All but the zone cases start after three empty crossings, so every segment is
new and the stretch holds no older hits.

* Group order (sweep). Group 1 holds the best segment and a pattern-2 segment of five layers,
  and one later group (2 to 7 in turn) holds a pattern-1 segment of five layers. The later
  segment ranks one above group 1's second and must come second overall.
* Four layers (sweep). Keys 3 and 67 get hits on layers 1, 2, 3 and 6 placed so that only
  pattern 0 at that key reaches four layers, with layer 6 as the one back layer.
* Pattern-2 ties (sweep). Three pattern-2 segments of equal rank at keys 12, 30 and 50 (76, 94
  and 114). The lowest key must be kept.
* Last-group ties (sweep). Three straight segments of equal rank at keys 115, 119 and 123. Keys
  115 and 119 must be sent. This case was written for top mutant 28 and does not catch it.
* Zone order (review). For every pair of zones, three two-station tracks of the higher zone
  rank above one two-station track of the lower zone, which must be left out. A last crossing
  places a three-station track of zone 1 on the bin of zone 0's best, so the merge removes
  that one and zone 0's second must still be left out behind zone 1's three.

Equivalent mutants
------------------

Held ranks (partition 10 and 93, top 2, 96 and 104). ``held_rank`` is read only in the cycle in
which ``key_rank_valid`` is high, and it is loaded at the edge that starts that cycle in every
variant, because ``upper_half`` enables the gate there. Extra loads in other cycles reach
``select_pair`` and the selection tree, but ``seg_data`` loads only with ``final_valid``, which
follows ``key_rank_valid`` through the same stages. ``held_rank`` has no reset, so loads during
the reset change nothing either.

Stretched image (partition 90). With the gate always enabled the image keeps shifting after its
second half, but ``pattern_match`` has registered both halves by then, and the next
``image_valid`` reloads it before it is read again.

Lost reset of ``select_valid`` (partition 96). ``select_valid`` then takes ``key_rank_valid``
during the reset, which is 0 from the first edge of the reset on, and ``middle_valid`` is held
at 0 while the reset lasts. The mutant shows only for a partition reset of one cycle. The
interface document (Reset) gives ``rst_n`` a minimum length of 8 ``clk`` cycles, and the
partition reset follows it through a register.

Copied STRAIGHT_EN (top 18). The inverted output feeds both the register's hold path and
``conv_straight_en``, so bit 0 toggles in every cycle without a capture. ``read_seg1`` always
comes two edges after ``capture``, and the cycle between them cannot capture, because
``read_seg0`` blocks it. The copy therefore reads the bit inverted twice, which is the written
value. Every run passes with this mutant, the config run included, which writes STRAIGHT_EN
during traffic.

The partition mutants 10, 90, 93 and 96 were also simulated against the unchanged partition in
lockstep, both fed the same random traffic: crossings of random muons and single hits, markers with
gaps of zero to three cycles, markers held or repeated, settings changed every hundred cycles on
average, and resets every thousand cycles on average. Two seeds of 400,000 cycles each, with about
180,000 segments and 350 to 420 resets, gave no differing cycle for any of the four when every
reset lasted at least two cycles. With one-cycle resets, mutant 96 differs. The same harness showed
mutants 0, 11 and 21 differing within 50,000 cycles. The harness was not kept then. It is kept now
as ``make mutant-lockstep``, which run ``mutants_2`` repeated. Sign-off's proof log reports mutants
10, 90 and 93 as not equivalent in its first frame and mutant 96 in frame 9, so they stay survivors
in its count. Unlike that proof, the lockstep run holds every reset for at least two cycles and
compares the outputs only after the first reset, and it was not repeated for the top's mutants 2,
18, 96 and 104, which rest on the arguments above and on the ten runs passing with each of them.

Top mutant 28 left
------------------

Mutant 28 lowers the rank of slot 1 (keys 114 and 115) of group 7 in station 2 by four where one
comparator sets it against a later slot of the same group, and so makes it lose a tie of equal
count and pattern. The last-group case puts segments in slots 1, 3 and 5 and still passes with
the mutant, so the comparator meets slot 2, 4, 6 or 7. A case needs two segments of equal rank
in slot 1 and in that slot, with a lower rank between them so that the ghost cancellation keeps
both, and no such image was found in the time of this run.

Run ``mutants_2`` shows the comparator to be the one against slot 3. The last-group case swaps
the two segments at the partition, but their tracks lie in different phi bins and never choose
between them, so the case cannot show the order. Its new run catches the mutant.

Results
-------

======================= ================ ================ ================ ================
figure                  seg_finder       seg_finder       oshakati_tf      oshakati_tf
                        before           after            before           after
======================= ================ ================ ================ ================
bench runs              13 of 13 pass    13 of 13 pass    14 of 14 pass    14 of 14 pass
mutants, all            86.7% (26 of 30) 96.7% (29 of 30) 86.7% (26 of 30) 90% (27 of 30)
mutants, control        85% (17 of 20)   85% (17 of 20)   90% (18 of 20)   90% (18 of 20)
mutants check time      412 s            372 s            1058 s           1019 s
======================= ================ ================ ================ ================

The partition's remaining survivors are mutants 10, 90, 93 and 96, all shown equivalent above.
The top's are mutants 2, 18, 96 and 104, shown equivalent, and mutant 28.

The ten runs take 5.1 s of processor time together with sign-off's build of the bench, against
4.5 s before (best of three, one run at a time). The sweep run grows from 2.0 s to 2.3 s and the
review run from 0.03 s to 0.12 s.

Not run
-------

Coverage, gate-level simulation and the lock check were not run with this testbench. The
equivalent mutants stay survivors in sign-off's count.

These cases were merged with the two-station run of ``bench_3`` into the bench of release 1.1
(``eco/1.1/bench.patch``), which then has eleven runs and passed at both levels at RTL. The
mutant scores of that bench are those of the release run. Top mutant 28 stays open: no case yet
puts two segments of equal rank in slots 1 and 2, 4, 6 or 7 of group 7 with a lower rank
between them.
