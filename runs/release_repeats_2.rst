Releases 1.1 and 1.0 built again at 1.2
=======================================

Release 1.2 keeps the sources and stages of 1.0 and the ECO of 1.1, so that make rebuilds the
databases that it starts from. These runs show that one make command each still reproduces the
earlier releases at the commit of release 1.2. Both ran in the clone of run ``release_1_2``
(commit ``13fa1ce``), after that run, at eight threads, with the release bars.

Release 1.1
-----------

Run ``release_1_1_repeat`` is ``make signoff-1.1 SIGNOFF_FLAGS=--release``. It took 43 minutes,
since the layouts stood from ``release_1_2``; make found the partition, the 1.0 top and the 1.1
ECO up to date by the content of their inputs. It ended::

  SIGNOFF PASS seg_finder: 30 passed; not applicable: frozen, macros, levels, faults
  SIGNOFF PASS oshakati_tf_1_1: 33 passed; not applicable: faults
  MAKE SIGNOFF PASS: both levels of release 1.1 signed off, own checks passed, views built

The record check held both levels' figures to those of ``release_1_1`` in ``runs/signoff.csv``
(``PASS record 16 of 16`` and ``17 of 17``). The top's figures equal those of ``release_1_1``:
setup +1.427 ns, hold +0.052 ns, shift setup +9.617 ns, cells added 820, removed 224, nets
rerouted 1,389, 32,010 synthesized and 39,267 placed cells, 121,885 at all levels, power
113.4 mW, IR drop 0.74%, mutants 90% and 90%.

The 1.1 top in this clone was built by the 1.1 ECO stage of ``13fa1ce``, whose script now stops
on a failing result, in the clean build of ``release_1_2``. Its patch figures and timing equal
those of ``release_1_1``.

The own flat check now extracts as sign-off does, so its 1.1 figures differ from those in
``release_1_1`` as ``flat_timing_3`` explains: func +1.428 / +0.321 ns at slow and
+4.218 / +0.052 ns at fast, shift +9.617 / +0.321 and +11.649 / +0.052.

Release 1.0
-----------

Run ``release_1_repeat_2`` is ``make signoff-1.0 SIGNOFF_FLAGS=--release``, after
``release_1_1_repeat``. It took 37 minutes and ended::

  SIGNOFF PASS seg_finder: 30 passed; not applicable: frozen, macros, levels, faults
  SIGNOFF PASS oshakati_tf: 31 passed; not applicable: frozen, rebuilt, faults
  MAKE SIGNOFF PASS: both levels of release 1.0 signed off, own checks passed, views built

The record check held the figures to those of ``release_1`` (``PASS record 17 of 17`` at the
top). The top's figures equal those of ``release_1``: setup +1.447 ns, hold +0.052 ns, shift
setup +9.616 ns, 32,392 synthesized and 38,671 placed cells, 122,267 at all levels, cell area
336,102 um2, power 113.4 mW, mutants 86.7% and 90%. The own flat check, with sign-off's
extraction, read func +1.446 / +0.321 ns at slow and +4.218 / +0.052 ns at fast, shift
+9.616 / +0.321 and +11.649 / +0.052, the figures of ``flat_timing_3``.
