Run release_1_2_repeat: release 1.2 built again from a clean clone
==================================================================

Command: ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` on a clean clone of commit
``7c993f2``, with no lock folder beside the clone, 3,003 s. That commit differs from the
release commit ``13fa1ce`` only in the list of changed registers of the 1.1 ECO, which is now
proved complete (run ``differences_repeat``), in make deleting the targets of a failed recipe,
and in the 1.2 bench patch no longer creating the backup copy ``tb/tb_oshakati_tf.sv.orig``.
The copy was never read by a build or a check, so dropping it changed no result. This commit
is the build tree of releases 1.0 to 1.2, which later commits export.

Verdicts
--------

::

  SIGNOFF PASS seg_finder: 29 passed; not applicable: lock, frozen, macros, levels, faults
  SIGNOFF PASS oshakati_tf_1_2: 32 passed; not applicable: lock, faults
  PASS  record       16 of 16 items passed      (partition, against runs/signoff.csv)
  PASS  record       17 of 17 items passed      (1.2 top)
  DIFFERENCES PASS: 96 points differ, every other point proved equal
  SCAN SHIFT PASS: 72 chains, 1459 cycles shifted
  MASK LAYERS PASS: no base layer changed, metal layers changed: 8
  TRACKS OFF CHECK PASS: the tests fail on the routed 1.1 top and pass on the synthesized and routed 1.2 top
  MAKE SIGNOFF PASS: both levels of release 1.2 signed off, own checks passed, views built

Lock reads as not applicable because no lock stands beside the clone; in ``release_1_2`` it
passed. Everything else is as in ``release_1_2``.

Figures
-------

=============================================== ================ ======================
figure                                          ``release_1_2``  ``release_1_2_repeat``
=============================================== ================ ======================
partition setup ss / hold ff, func (ns)         +2.389 / +0.084  +2.389 / +0.084
top setup ss / hold ff, func (ns)               +1.427 / +0.052  +1.427 / +0.052
top shift setup ss / hold ff (ns)               +9.616 / +0.052  +9.616 / +0.052
placed cells, partition / top                   24,506 / 39,267  24,506 / 39,267
power, partition / top (mW)                     8.04 / 113.40    8.04 / 113.40
IR drop, top                                    0.74%            0.74%
patch: added, removed, resized, moved; rerouted 0, 0, 0, 0; 51   0, 0, 0, 0; 51
=============================================== ================ ======================
