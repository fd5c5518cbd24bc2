Runs release_1_1_export and release_1_export: releases 1.1 and 1.0 from the fold's commit
=========================================================================================

On a clean clone of the fold's commit (tree of ``ed75b9b``), ``make signoff-1.1
SIGNOFF_FLAGS=--release NUM_CORES=8`` and then ``make signoff-1.0`` with the same flags. The
first exported the 1.x build tree ``7c993f2`` into ``build/release_1x/tree`` and ran that
tree's ``make signoff-1.1``; the second found the tree in place and ran its ``make
signoff-1.0``, reusing the 1.0 layouts that the first had built. No lock stands beside the
exported tree, so sign-off reads lock as not applicable, and each record check compares with
the tree's own ``runs/signoff.csv``.

A clone of depth 1 stops at once::

  RELEASE 1.X FAIL: this clone lacks commit 7c993f221bea5e1a7e0f8d9a4ea40f8a930d14af, the build tree of releases 1.0 to 1.2; it needs a full clone

release_1_1_export (2,409 s)::

  PASS  record       16 of 16 items passed
  SIGNOFF PASS seg_finder: 29 passed; not applicable: lock, frozen, macros, levels, faults
  PASS  record       17 of 17 items passed
  SIGNOFF PASS oshakati_tf_1_1: 32 passed; not applicable: lock, faults
  SCAN SHIFT PASS: 72 chains, 1455 cycles shifted
  MAKE SIGNOFF PASS: both levels of release 1.1 signed off, own checks passed, views built

Top of 1.1: setup +1.427 ns at ss, hold +0.052 ns at ff, shift setup +9.617 ns, 39,267 placed
cells, 113.40 mW, 820 cells added and 224 removed against the 1.0 top, none resized or moved,
as in ``release_1_1``.

release_1_export (2,272 s)::

  PASS  record       16 of 16 items passed
  SIGNOFF PASS seg_finder: 29 passed; not applicable: lock, frozen, macros, levels, faults
  PASS  record       17 of 17 items passed
  SIGNOFF PASS oshakati_tf: 30 passed; not applicable: lock, frozen, rebuilt, faults
  MAKE SIGNOFF PASS: both levels of release 1.0 signed off, own checks passed, views built

Top of 1.0: setup +1.447 ns at ss, hold +0.052 ns at ff, shift setup +9.616 ns, 32,392 cells
at synthesis and 38,671 placed, 113.39 mW, as in ``release_1``.

Release 1.2 itself was not run again through ``make signoff-1.2``: run ``release_1_2_repeat``
is the same tree's ``make signoff`` on a clean clone.
