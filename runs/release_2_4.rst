Run release_2_4: release 2.4 from a clean clone
===============================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 NUM_CORES=8`` ran on a clean clone of
commit ``162dfc7``, beside the specification's lock, with an empty ``build/``. It built both
levels from committed files, signed off each level with the release bars, the lock check and the
record check against ``runs/signoff.csv`` (run ``release_2_4_record``), ran the project's own
checks and built the views. It took 78 minutes.

::

  SIGNOFF PASS seg_finder: 30 passed; not applicable: frozen, macros, levels, faults
  SIGNOFF PASS oshakati_tf: 31 passed; not applicable: frozen, rebuilt, faults
  PASS  record       17 of 17 items passed, 0 s
  MAKE SIGNOFF PASS: both levels signed off, own checks passed, views built

The routed DEFs of both levels are byte-equal to those of ``release_2_4_record`` (SHA-256
``b3e461f7...`` for the partition, as in 2.2, and ``237e710e...`` for the top), so the figures of
that run, in ``runs/build_2_4.rst``, the README and the physical plan, are this layout's.

Mutants, with the bench of ``c74c929``: the partition's 27 of 30 and 16 of 20 caught, the top's
27 of 30 and 18 of 20 (survivors 1, 18 and 19, and 98 and 107, as in 2.3).

Own checks on the routed layouts:

* Partition: SCAN SHIFT PASS (15 chains, 1,287 cycles shifted), RESET X PASS, CLOCK INSERTION
  PASS, FLAT TIMING PASS in func and shift.
* Top: SCAN SHIFT PASS (72 chains, 1,591 cycles shifted), RESET X PASS, CLOCK INSERTION PASS,
  FLAT TIMING PASS in func and shift, PORT BUDGETS PASS in func and shift.

Not run here: ``make signoff-1.2`` and ``make signoff-2.0``, and the release comparison targets,
which compare with releases of the function of 1.2 and fail by design on this tree; they run as
recorded at commit ``f9b5e59``.
