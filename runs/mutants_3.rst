Surviving mutants of release 2.0
================================

Run ``mutants_3`` gives every mutant that survives the locked bench in the sign-off runs of 2.0
a test of its own. The survivors are those of run ``release_2_0`` and, identical, of the release
run ``release_2_0_clean`` at commit 16d5bf7: seven of the partition's draw and six of the top's.
Sign-off still counts them as survivors, since its own runs neither catch nor prove them. The
scores stay above the bars (partition 90% and 80%, top 86.7% and 90%).

Tests
-----

The partition's mutants run in the mutant lockstep (``make mutant-lockstep``,
``tests/seg_lockstep_tb.sv``), which simulates each edited copy beside the unchanged partition
on random traffic with resets and compares every output in every cycle. The top's mutants run in
the release lockstep of 1.2 against the edited copy of ``rtl/`` (``make top-mutant-lockstep``,
one seed of 60,000 cycles after the table preload), and mutant 18 also in the equivalence
checker. Each edit is made by ``tests/mutant_edit.tcl`` or ``tests/top_mutant_edit.tcl`` from the
change that sign-off's report gives, and fails when the expected text is not found.

======= ===== =========================================== ==============================================
level   no.   sign-off's change                           result
======= ===== =========================================== ==============================================
part.   18    ``select_pair[427]`` stuck at 0             found: outputs differ from cycle 74
                                                          (``make mutant-lockstep-test``)
part.   28    last level of ``exactly_one`` inverted in   found: outputs differ from cycle 2,174
              group 6                                     (``make mutant-lockstep-test``)
part.   96    ``select_valid`` not cleared in reset       found with resets of one cycle, from cycle
                                                          12,391 (``make mutant-lockstep-test``)
part.   8     held-rank gate enable, ``~rst_n`` inverted  SAME, 2 x 1,000,000 cycles
part.   90    stretched-image gate held open in reset     SAME, 2 x 1,000,000 cycles
part.   93    held-rank gate closed in reset              SAME, 2 x 1,000,000 cycles
part.   109   second capture gate held open               SAME, 2 x 1,000,000 cycles
top     1     held-rank gate open (``u_seg3``)            SAME as edit ``top1`` in the partition lockstep,
                                                          2 x 1,000,000 cycles; key ranks differ inside
                                                          in about half the cycles
top     98,   the same in ``u_seg2`` and ``u_seg4``       the same edit as top 1
        107
top     25    ``!hit[3]`` of zone 0, key 18 taken as 1    found: ``trk_data`` differs at cycle 102,050
                                                          (``make top-mutant-lockstep-test``)
top     18    ``captured_straight_en[0]`` inverted at Q   SAME in the lockstep; proved equal by the
                                                          equivalence checker from a ``clk`` reset on
top     19    slot gate's test enable held at 1           SAME (``make top-mutant-lockstep``)
======= ===== =========================================== ==============================================

The partition's mutant 28 does not say in which slot or tree level the inversion sits. The edit
takes the last level in slot 3, and earlier runs on slots 0 and 7 differed too. The top's mutant
25 needs a crossing that lands on key 18 of zone bank 0 with station 4 only in a wide pattern and
STRAIGHT_EN bit 2 clear. The locked bench sweeps those settings, but few of its crossings land on
that key, so the random traffic of the release lockstep finds it where the bench does not.

Mutant 18
---------

Sign-off's mutant inverts the register's output, and its own hold path is one of the readers, so
the stored bit toggles in every cycle without a capture. ``read_seg1`` rises two edges after the
capture, so the zone path reads the bit once toggled and once inverted, which is the captured
value. The proof writes the block (lines 173 to 204 of ``oshakati_tf.sv``) of both copies as one
part with every input free in every cycle, ``clk_rst_n`` included, and fails when the mutant
reaches outside it. The mutant's synthesized part equals its own reference, and it equals the
unedited part from a ``clk_rst_n`` reset on (exit 0, under a second). The control edit
``18-reader``, which inverts the bit for the zone path alone, ends the same job with a trace from
reset and differs in the lockstep, so both would see a real inversion. Checked on the whole top
with its units as black boxes, the checker called mutant 18 different without a trace from reset,
which is wrong; those jobs are kept in ``tools/top_mutant_eqcheck.log``.

Not settled
-----------

- The partition's 8, 90, 93 and 109, the top's 1, 98 and 107 (all clock gates opened or closed
  during or outside reset) and the top's 19 change no output in the lockstep runs above, but none
  is proved equal. They are listed, not removed.
- The proof of 18 covers the part cut from the source text, from the first reset on, and not
  the power-up before it.
- The top's lockstep runs one seed. A change to the random streams of the release lockstep could
  lose mutant 25, and the test would then fail.

Commands, on the working tree of commit ea90321 (4 threads)::

  make mutant-lockstep            MUTANT LOCKSTEP PASS: mutants 8 90 93 96 109 top1 ...  (79 s)
  make mutant-lockstep-test       PASS: the mutant lockstep found mutants 18 and 28, and mutant 96
                                  under resets of one cycle, differing                    (4 s)
  make top-mutant-lockstep        TOP MUTANT LOCKSTEP PASS: the unedited copy of rtl/ and mutant 19
                                  match release 1.2                                       (71 s)
  make top-mutant-lockstep-test   TOP MUTANT LOCKSTEP TEST PASS                           (115 s)
