Mutant lockstep and top mutant 28
=================================

Run ``mutants_2`` settles two points that ``mutants_1`` left. The partition's four surviving
mutants (10, 90, 93 and 96) were called equivalent on a lockstep simulation that was not kept in
the project, and top mutant 28 still survived. The lockstep is now kept and was run again, and
a new bench run catches mutant 28. The RTL is that of release 1.1, whose partition is the
partition of release 1.0.

Mutants in lockstep
-------------------

``make mutant-lockstep`` edits each named mutant into a copy of the partition's RTL with
``tests/mutant_edit.tcl``, renames the copy's modules with the suffix ``_mutant``, and simulates
it beside the unchanged partition in ``tests/seg_lockstep_tb.sv`` (simulator, four states, from
X). Both take the same random traffic: crossings of up to four muons of random bend and up to
twelve noise hits, dense random images behind stray markers, gaps of zero to three cycles,
markers held into the second half, ``pattern_en`` and ``min_layers`` changed about once in a
hundred cycles, and resets about once in a thousand cycles. Every output bit is compared in every
cycle from the end of the first reset on, data included while not valid, and a bit unknown on one
side alone differs. The bench also counts the cycles in which the stretched window, the key ranks
or ``select_valid`` differ inside the two copies, which shows that the traffic reaches each
mutant. The check fails when any output differs, or when a run ends without a verdict or without
segments and resets.

The earlier harness simulated sign-off's own netlist of all mutants, chosen by a plusarg. The kept
one takes each edit from the change that sign-off's mutants report gives for the number, so it
reads no file of sign-off's. The numbers were checked against a fresh draw
(``signoff run signoff/seg_finder.toml --only mutants``, 241 s), which gave the same 30 and 20
mutants and the same four survivors.

=== ========================== ========================================== ==========================================
no. place                      sign-off's change                          edit
=== ========================== ========================================== ==========================================
10  ``pattern_match.sv:160``   ``'~rst_n' inverted`` in the enable of the ``upper_half | rst_n``
                               held-rank gate
90  ``hit_stretch.sv:68``      ``'~rst_n' stuck at 1`` in the enable of   ``image_valid | stretched_valid | 1'b1``
                               the stretched-image gate
93  ``pattern_match.sv:160``   ``rst_n`` stuck at 1 in ``'~rst_n'`` of    ``upper_half | ~1'b1``
                               the held-rank gate's enable
96  ``ghost_cancel.sv:29``     ``rst_n`` stuck at 1 in the reset of       ``select_valid <= key_rank_valid;`` in the
                               ``select_valid``                           reset branch
11  ``pattern_match.sv:100``   ``hits[963]`` (layer 6, pattern 0, key 3)  ``hits[5][p][k]`` read as 0 where
                               stuck at 0 in ``back[1]``                  ``k == 3 && p == 0``
21  ``pattern_match.sv:140``   ``g_key[12].first[2]`` stuck at 0 in       pattern 2 adds 0 to ``order`` where
                               ``order``                                  ``k == 12``
=== ========================== ========================================== ==========================================

Mutant 0 was left out of the test, because its report names the bit and the expression but not
which of the six comparators of group 1's second it sits in.

``make mutant-lockstep`` ran mutants 10, 90, 93 and 96 with seeds 1 and 2, 1,000,000 cycles
each, and resets of 2 to 12 cycles. A second call ran seeds 3 and 4 with resets of 8 to 18
cycles (``LOCKSTEP_SEEDS="3 4" LOCKSTEP_MIN_RESET=8``). Both passed, 71 s and 78 s at four
threads::

  Lockstep of mutants 10 90 93 96, seeds 1 2, 1000000 cycles, shortest reset 2 cycles
  ...
  Mutant 93: pattern_match.sv:160
    was .enable(upper_half | ~rst_n),
    now .enable(upper_half | ~1'b1),
    seed 1: Internal differing cycles: stretched window 0, key ranks 10411, selection valid 0
    seed 1: LOCKSTEP cycles 1000000 crossings 400416 resets 1011 reset_cycles 7211
            segments 449090 differing_cycles 0 first_difference -1
  ...
  Mutant 93: SAME, no output differs in any run
  ...
  MUTANT LOCKSTEP PASS: mutants 10 90 93 96 match the partition in every compared cycle

=== ====== ========== ======= ========= ========== ============= ================ ==============
no. seeds  reset      resets  cycles in segments   inner signal  inner cycles     output cycles
           length             reset                              differing        differing
=== ====== ========== ======= ========= ========== ============= ================ ==============
10  1, 2   2 to 12    1,937   13,733    889,268    key ranks     1,045,564        0
10  3, 4   8 to 18    2,029   26,326    900,664    key ranks     1,049,758        0
90  1, 2   2 to 12    1,937   13,733    889,268    window        387,171          0
90  3, 4   8 to 18    2,029   26,326    900,664    window        384,198          0
93  1, 2   2 to 12    1,937   13,733    889,268    key ranks     19,608           0
93  3, 4   8 to 18    2,029   26,326    900,664    key ranks     30,967           0
96  1, 2   2 to 12    1,937   13,733    889,268    select_valid  790              0
96  3, 4   8 to 18    2,029   26,326    900,664    select_valid  868              0
=== ====== ========== ======= ========= ========== ============= ================ ==============

Each pair of seeds ran 2,000,000 cycles and about 800,000 crossings. The columns add both seeds.

``make mutant-lockstep-test`` runs the same check on mutants 11 and 21, and on mutant 96 with
resets of 1 to 11 cycles, each for 100,000 cycles of seed 1, and passes only when the check
fails on each with an output difference. It passed::

  seed 1: Cycle 4147 differs: reference 18144804 11 1, mutant 44824804 11 1
  Mutant 11: FAIL, see the lines above
  seed 1: Cycle 2982 differs: reference 508a750c 11 1, mutant 508a770c 11 1
  Mutant 21: FAIL, see the lines above
  seed 1: Cycle 12391 differs: reference 00000000 00 0, mutant 00000000 00 1
  Mutant 96: FAIL, see the lines above
  PASS: the mutant lockstep found mutants 11 and 21, and mutant 96 under resets of one cycle, differing

Mutants 11 and 21 differed in 95 and 517 cycles, and mutant 96 in 8. With the simulator replaced
by ``false``, the check failed and the test failed too, since no run gave a verdict.

What this shows
~~~~~~~~~~~~~~~

The four mutants reach the inner state in every run and never reach an output, with resets of
2 to 18 cycles, which take in the specification's minimum of 8. This supports the arguments of
``mutants_1`` and is no proof. The comparison starts after the first reset, ``scan_en`` is held
at 0, and random traffic can miss a sequence. Sign-off's proof starts from zeros without a reset,
so it still reports the four as differing, and they stay survivors in its count. The top's
mutants 2, 18, 96 and 104 were not run in lockstep.

Top mutant 28
-------------

Sign-off's change is ``u_seg2.u_seg_select.g_group[7].rank[9] inverted in 'rank[i] >= rank[j]'
(Yosys's $ge, pin A, bit 2 of 7)``: bit 2 of slot 1's rank in group 7 of station 2, at the first
input of the comparator of slot 1 against one later slot j, which the report does not name. A
rank is ``{new, count, 6 - pattern}``, so bit 2 is set in every rank that is not 0 and the mutant
lowers slot 1's rank by 4 in that one comparison. An empty slot 1 reads 4, still below every
segment (count 1 ranks 12 or more). Slot 1 therefore loses to slot j exactly when both hold
segments of the same new flag and count and slot j's pattern is the same or bendier. With those
two segments alone in the group, the group's best and second change places, and so do segments
0 and 1 of station 2.

``mutants_1`` took j to be 2, 4, 6 or 7 because the last-group case (keys 115, 119 and 123, in
slots 1, 3 and 5) passes with the mutant. That case does swap the segments, but under the
sweep's coordinate tables the three keys lie in phi bins 72, 74 and 77, and a track matches
station 2 only in its own bin, so the order of segments 0 and 1 never reaches a track. A case
must also make a track choose between the two segments on a tie.

For slots 3 to 7 two straight six-layer muons give the two segments, since a straight muon at
key m makes keys m-1 to m+1 equal and key m-1 survives. Slot 2 (keys 116 and 117) lies next to
slot 1 (keys 114 and 115), and the two segments then need a lower key between them. Pattern 0
counts a layer at key k when it holds a hit at k-1, k or k+1. The image below puts layers 1 and 4
at 116, layers 2 and 5 at 114, and layers 3 and 6 at 118. The counts are from the reference
model, and a count by hand from the pattern table agrees.

===== ============ ============ ============ ======= =================
key   pattern 0    pattern 1    pattern 2    rank    survives
===== ============ ============ ============ ======= =================
113   2            1            1            22      no
114   2            2            3            28      no
115   4            2            3            38      yes, slot 1
116   2            4            3            37      no
117   4            4            2            38      yes, slot 2
118   2            3            2            29      no
===== ============ ============ ============ ======= =================

Key 115 rises above key 114 on layers 1 and 4, key 116 falls back on layers 2 and 5, and key 117
rises again on layers 3 and 6. Key 116 reaches four layers only under pattern 1, whose rank (37)
lies below pattern 0's. Both survivors are new after three empty crossings, so their 7-bit ranks
are equal, and the lower slot must win.

The new run ``+test=ranks`` (``eco/1.2/bench_ranks.patch``) sends six crossings, each after three
empty ones. Station 2 holds key 115 and one of keys 117, 119, 121, 123, 125 and 126 (slots 2 to
7), and station 1 a straight muon at key 40. The testbench first asks the model for equal ranks
at the two keys. The coordinate words put all three segments in bin 40 of zone 0, and key 115's
word differs from the other station-2 word only in theta (11 against 33) and in phi inside the
bin. The track of stations 1 and 2 takes station 2's phi and theta, and takes segment 0 when both
segments of a station lie at the same distance, so a swap of station 2's segments changes the
track word. The testbench checks every track against the model and requires that each of the
six tracks takes theta 11.

Results
~~~~~~~

In the simulator, ``+test=ranks`` passed on the 1.1 sources, and on the 1.1 sources with
``eco/1.2/rtl.patch`` and a draft of the 1.2 bench patch applied first. Mutant 28 was then edited
by hand into a copy of the 1.1 sources, in ``u_seg2`` alone, once for each j from 2 to 7. Each
copy failed in its own crossing and in no other, j = 3 at edge 352::

  ERROR equal ranks in group 7: 2 mismatching cycles, first at edge 352 (cycle 37):
    trk_first 1 valid 001 data 00000000000000000e15065c, expected trk_first 1 valid 001
    data 00000000000000000cb5045c
  BENCH FAIL: 1 errors in test ranks

A copy of ``signoff/oshakati_tf_1_1.toml`` with its design pointed at the patched sources and
``+test=ranks`` added as the twelfth run then ran ``--only bench,mutants -j 4``. The same mutants
were drawn, and mutant 28 was caught by the ranks run at edge 352, so it is the comparator of
slot 1 against slot 3::

  PASS  bench        16 of 16 items passed, 140 s
  PASS  mutants      2 of 2 items passed, 939 s
        note: survivor 2 (all): .../rtl/seg_finder/pattern_match.sv:160: '~rst_n' stuck at 1, in
              the logic of u_seg3.u_pattern_match.u_gate_held.enable
        note: survivor 18 (all): .../rtl/top/oshakati_tf.sv:191: captured_straight_en[0] inverted

=================== ======================= =======================
top mutants         ``release_1_1``         ``mutants_2``
=================== ======================= =======================
bench runs          11                      12
all                 90% (27 of 30)          93.3% (28 of 30)
control             90% (18 of 20)          90% (18 of 20)
survivors           2, 18, 28, 96, 104      2, 18, 96, 104
=================== ======================= =======================

The remaining survivors are those argued equivalent in ``mutants_1``. The ranks run takes
0.04 s in Verilator.

Not run
-------

The lockstep was not run on mutant 0 or on the top's mutants. The 1.2 bench patch adds the
TRACKS_OFF runs as one run, ``+test=tracks``, which made the top's bench twelve runs, sign-off's
limit. In the 1.2 design file the ranks case therefore shares a run with the review cases:
``+test=cases`` runs ``review`` and then ``ranks``, and replaces ``+test=review``. The figures of
sign-off's mutants with that run are in the release record of 1.2.
