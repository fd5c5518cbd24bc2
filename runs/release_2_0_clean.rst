Run release_2_0_clean: release 2.0 and releases 1.0 to 1.2 from one clean clone
==================================================================================

Release 2.0 was built and signed off from nothing, and releases 1.2, 1.1 and 1.0 were rebuilt
from the same commit, in one clone of commit 16d5bf7 whose ``build/`` started empty. The clone
stood beside the specification's locked limits, so sign-off's lock check ran at both levels of
2.0. All runs took eight threads and the release bars, one after another:

=============================================== ============================ ========= ========
command                                         run                          result    time (s)
=============================================== ============================ ========= ========
``make signoff SIGNOFF_FLAGS=--release``        ``release_2_0_clean``        PASS      2,970
``make signoff-1.2 SIGNOFF_FLAGS=--release``    ``release_1_2_clean``        PASS      3,198
``make signoff-1.1 SIGNOFF_FLAGS=--release``    ``release_1_1_clean``        PASS      2,429
``make signoff-1.0 SIGNOFF_FLAGS=--release``    ``release_1_clean``          PASS      2,006
=============================================== ============================ ========= ========

Release 2.0
-----------

::

  PASS  lock         3 of 3 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS seg_finder: 30 passed; not applicable: frozen, macros, levels, faults
  PASS  lock         3 of 3 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS oshakati_tf: 31 passed; not applicable: frozen, rebuilt, faults
  SCAN SHIFT PASS: 15 chains, 1355 cycles shifted
  SCAN SHIFT PASS: 72 chains, 1355 cycles shifted
  RESET X PASS, CLOCK INSERTION PASS, FLAT TIMING PASS: func shift (each level)
  MAKE SIGNOFF PASS: both levels signed off, own checks passed, views built

The record check held every recorded figure of both levels to ``runs/signoff.csv``, written by
``release_2_0_record``. The routed DEF files of both levels are byte-equal to those of
``release_2_0``, and the GDS files differ from them only in the time stamps of their library and
structure records. The figures are therefore those of ``release_2_0``:

=============================================== ==========================
figure                                          ``release_2_0_clean``
=============================================== ==========================
setup ss / hold ff, partition (ns)              +1.893 / +0.097
setup ss / hold ff, top (ns)                    +1.599 / +0.052
flat, func: setup ss / hold ff (ns)             +1.598 / +0.091
flat, shift: setup ss / hold ff (ns)            +10.505 / +0.052
insertion at ss, flat (ns)                      5.089 to 5.490
skew at ss / tt / ff, flat (ns)                 0.382 / 0.227 / 0.157
placed cells, partition / top                   21,037 / 34,553
power, partition / top (mW)                     5.728 / 94.616
IR drop, partition / top                        0.035% / 0.22%
mutants caught, all and control                 partition 90% and 80%; top 86.7% and 90%
=============================================== ==========================

The survivors of both mutant draws are those of ``release_2_0``, each with a test of its own in
run ``mutants_3``.

Releases 1.2, 1.1 and 1.0
-------------------------

Each target exported the 1.x build tree, commit 7c993f2, into ``build/release_1x/tree`` and
ran that tree's own target there. The 1.2 run built the 1.0 layouts, the 1.1 ECO and the 1.2
ECO, and the 1.1 and 1.0 runs found those layouts up to date. No lock stands beside the
exported tree, so lock reads as not applicable there, and each record check compares with the
tree's own ``runs/signoff.csv``.

``release_1_2_clean``::

  DIFFERENCES PASS: 96 points differ, every other point proved equal
  PASS  record       16 of 16 items passed
  SIGNOFF PASS seg_finder: 29 passed; not applicable: lock, frozen, macros, levels, faults
  PASS  record       17 of 17 items passed
  SIGNOFF PASS oshakati_tf_1_2: 32 passed; not applicable: lock, faults
  SCAN SHIFT PASS: 15 chains, 1355 cycles shifted
  SCAN SHIFT PASS: 72 chains, 1459 cycles shifted
  MASK LAYERS PASS: no base layer changed, metal layers changed: 8
  TRACKS OFF CHECK PASS: the tests fail on the routed 1.1 top and pass on the synthesized and routed 1.2 top
  MAKE SIGNOFF PASS: both levels of release 1.2 signed off, own checks passed, views built

The 1.2 top gives setup +1.427 ns, hold +0.052 ns, 39,267 placed cells, 113.40 mW and 0.74% IR
drop, as in ``release_1_2``.

``release_1_1_clean``::

  PASS  record       16 of 16 items passed
  SIGNOFF PASS seg_finder: 29 passed; not applicable: lock, frozen, macros, levels, faults
  PASS  record       17 of 17 items passed
  SIGNOFF PASS oshakati_tf_1_1: 32 passed; not applicable: lock, faults
  SCAN SHIFT PASS: 15 chains, 1355 cycles shifted
  SCAN SHIFT PASS: 72 chains, 1455 cycles shifted
  MAKE SIGNOFF PASS: both levels of release 1.1 signed off, own checks passed, views built

The 1.1 top gives setup +1.427 ns, hold +0.052 ns, shift setup +9.617 ns, 39,267 placed cells,
113.40 mW and 0.74% IR drop, as in ``release_1_1``.

``release_1_clean``::

  PASS  record       16 of 16 items passed
  SIGNOFF PASS seg_finder: 29 passed; not applicable: lock, frozen, macros, levels, faults
  PASS  record       17 of 17 items passed
  SIGNOFF PASS oshakati_tf: 30 passed; not applicable: lock, frozen, rebuilt, faults
  SCAN SHIFT PASS: 15 chains, 1355 cycles shifted
  SCAN SHIFT PASS: 72 chains, 1455 cycles shifted
  MAKE SIGNOFF PASS: both levels of release 1.0 signed off, own checks passed, views built

The 1.0 top gives setup +1.447 ns, hold +0.052 ns, shift setup +9.616 ns, 38,671 placed cells,
113.38 mW and 0.74% IR drop. Its power was 113.39 mW in ``release_1``; the record check took
the difference.
