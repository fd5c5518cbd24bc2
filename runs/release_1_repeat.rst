Release 1.0 built again
=======================

Run ``release_1_repeat`` is ``make signoff-1.0 SIGNOFF_FLAGS=--release`` in the clone of commit
``cb3dc68`` that had just run ``release_1_1``, so its layouts were built there from committed
files with an empty build folder. The command signs off the partition with the 1.0 bench and the
1.0 top with ``signoff/oshakati_tf.toml``, runs the own checks and writes the 1.0 views. It took
34 minutes and ended::

  SIGNOFF PASS seg_finder: 30 passed; not applicable: frozen, macros, levels, faults
  SIGNOFF PASS oshakati_tf: 31 passed; not applicable: frozen, rebuilt, faults
  MAKE SIGNOFF PASS: both levels of release 1.0 signed off, own checks passed, views built

Sign-off's record check compared the top's figures with those recorded by ``release_1`` and
passed. Slack in ns.

=================================== =========================== ===========================
figure                              ``release_1``               ``release_1_repeat``
=================================== =========================== ===========================
top setup, func, ss / tt / ff       +1.447 / +3.332 / +4.218    +1.447 / +3.332 / +4.218
top hold, func, ff / tt / ss        +0.052 / +0.125 / +0.321    +0.052 / +0.126 / +0.321
top setup, shift, ss                +9.616                      +9.617
partition setup / hold              +2.389 / +0.084             +2.389 / +0.084
flat setup / hold, func             +1.422 / +0.095             +1.422 / +0.095
flat setup / hold, shift            +9.632 / +0.095             +9.632 / +0.095
insertion and skew at ss, flat      4.854 to 5.278, 0.404       4.854 to 5.278, 0.404
IR drop, top, VDD                   0.74%                       0.74%
top cell area                       336,102 um2                 336,102 um2
cells: top's own, placed, levels    32,392, 38,671, 122,267     32,392, 38,671, 122,267
=================================== =========================== ===========================

The partition's mutant score with the 1.0 bench is 86.7% and 85% (control), as in ``bench_2``,
whose bench is the committed one. ``release_1`` had 80% for control with the bench of its day.

Before commit ``cb3dc68`` the same command could not give these figures: a make that had read
the partition's configuration passed its supply check hook and clock buffer list to the top's
build, and the top built so read +9.704 ns of shift setup at ss and +3.342 ns of setup at tt.
