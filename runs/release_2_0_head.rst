Run release_2_0_head: release 2.0 and releases 1.0 to 1.2 again, on a new build machine
=======================================================================================

The build machine was replaced after run ``release_2_0_clean``, and its ``build/`` folders were
lost. The new machine has the same tool versions (``tools/README.rst``) and sign-off 1.6d. To
show that the release builds there from committed files alone, one clone of commit 6fadbc0,
whose ``build/`` started empty, stood beside the specification's locked limits and ran, at eight
threads and with the release bars, one after another:

=============================================== ============================ ========= ========
command                                         run                          result    time (s)
=============================================== ============================ ========= ========
``make signoff SIGNOFF_FLAGS=--release``        ``release_2_0_head``         PASS      4,890
``make signoff-1.2 SIGNOFF_FLAGS=--release``    ``release_1_2_head``         PASS      5,817
``make signoff-1.1 SIGNOFF_FLAGS=--release``    ``release_1_1_head``         PASS      3,872
``make signoff-1.0 SIGNOFF_FLAGS=--release``    ``release_1_head``           PASS      3,839
=============================================== ============================ ========= ========

Commit 6fadbc0 differs from 16d5bf7, the commit of ``release_2_0_clean``, in records, documents,
the top mutant and release equivalence make files and their test inputs; no input of a layout
or of a sign-off configuration changed. The runs took longer than on the old machine, which
ran the same steps in 2,970 s.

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

Every figure below equals that of ``release_2_0_clean`` and ``release_2_0`` to the digits that
sign-off's report and the own checks print:

=============================================== ==========================
figure                                          ``release_2_0_head``
=============================================== ==========================
setup ss / hold ff, partition (ns)              +1.893 / +0.097
setup ss / hold ff, top (ns)                    +1.599 / +0.052
shift setup ss / hold ff, top (ns)              +10.505 / +0.052
insertion at ss / tt / ff, flat (ns)            5.089 to 5.490 / 2.762 to 3.001 / 1.820 to 1.985
skew at ss / tt / ff, flat (ns)                 0.382 / 0.227 / 0.157
placed cells, partition / top                   21,037 / 34,553
synthesized cells, partition / top              18,728 / 27,861
power, partition / top (mW)                     5.728 / 94.616
IR drop, partition / top                        0.035% / 0.22%
wire length, partition / top (um)               996,786 / 2,085,980
partition ``seg_first`` clock-to-output,        2.970 / 1.613 / 1.072
ss / tt / ff views (ns)
=============================================== ==========================

The routed DEF files of the old machine were lost with it, so they could not be compared byte
for byte. The SHA-256 sums of this run's routed DEF files, for later runs to compare:

- ``build/seg_finder/results/sky130hd/seg_finder/base/6_final.def``: 7afc6f17ed374219b118ebb09c5ccb3e5438d3a4a602d8893dce5c9d9f4ee956
- ``build/oshakati_tf/results/sky130hd/oshakati_tf/base/6_final.def``: 05d864ed82dab9224974c173904f045df559a3478c19dab7922c662e529cea9d

Release 1.2
-----------

``make signoff-1.2`` exported the 1.x build tree, commit 7c993f2, into ``build/release_1x/tree``
and ran that tree's own target there: the 1.0 layouts, the 1.1 ECO and the 1.2 ECO, from
nothing. No lock stands beside the exported tree, so lock reads as not applicable there, and each
record check compares with the tree's own ``runs/signoff.csv``.

``release_1_2_head``::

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

The 1.2 top gives setup +1.427 ns, hold +0.052 ns, shift setup +9.616 ns, 39,267 placed cells,
113.40 mW and 0.74% IR drop, as in ``release_1_2``.

Release 1.1
-----------

``release_1_1_head`` found the 1.0 layouts and the 1.1 ECO up to date in the exported tree::

  PASS  record       16 of 16 items passed
  SIGNOFF PASS seg_finder: 29 passed; not applicable: lock, frozen, macros, levels, faults
  PASS  record       17 of 17 items passed
  SIGNOFF PASS oshakati_tf_1_1: 32 passed; not applicable: lock, faults
  SCAN SHIFT PASS: 15 chains, 1355 cycles shifted
  SCAN SHIFT PASS: 72 chains, 1455 cycles shifted
  MAKE SIGNOFF PASS: both levels of release 1.1 signed off, own checks passed, views built

The 1.1 top gives setup +1.427 ns, hold +0.052 ns, shift setup +9.617 ns, 39,267 placed cells,
113.40 mW and 0.74% IR drop, as in ``release_1_1``. The partition of releases 1.0 to 1.2 gives
+2.389 ns setup, +0.084 ns hold, 24,506 placed cells, 8.035 mW and 0.0094% IR drop (0.17 mV).

Release 1.0
-----------

``release_1_head`` found the 1.0 layouts up to date in the exported tree::

  PASS  record       16 of 16 items passed
  SIGNOFF PASS seg_finder: 29 passed; not applicable: lock, frozen, macros, levels, faults
  PASS  record       17 of 17 items passed
  SIGNOFF PASS oshakati_tf: 30 passed; not applicable: lock, frozen, rebuilt, faults
  SCAN SHIFT PASS: 15 chains, 1355 cycles shifted
  SCAN SHIFT PASS: 72 chains, 1455 cycles shifted
  MAKE SIGNOFF PASS: both levels of release 1.0 signed off, own checks passed, views built

The 1.0 top gives setup +1.447 ns, hold +0.052 ns, shift setup +9.616 ns, 38,671 placed cells,
113.38 mW and 0.74% IR drop, as in ``release_1_clean``.


CI
--

``.ci/run`` on a clean clone of 6fadbc0, with an empty HOME and four threads, passed in 1,410 s,
while the ``signoff-1.2`` run above built its layouts beside it.
