Run fold_1: the 1.1 and 1.2 sources folded into the tree
========================================================

Until 1.2 the sources stayed as released in 1.0, and make applied the patches of 1.1 and 1.2
to a copy. Release 2.0 changes the base layers of both levels, so the sources move on. The
patches were applied to ``rtl/``, ``model/`` and ``tb/`` in their make order (1.1 bench, 1.1
RTL, 1.2 bench, 1.2 bench ranks, 1.2 RTL), with no other change.

Results
-------

================================================ ===============================================
check                                            result
================================================ ===============================================
folded sources against the 1.2 sources of        ``rtl/`` identical file by file; bench and
``release_1_2_repeat`` (``build/release_1_2/src``) model identical to the specification's locked
                                                 copies (``signoff lock``: LOCK PASS)
synthesized top, folded against 1.2              identical netlists; the equivalence checker,
                                                 registers paired: exit 0, EQUIVALENT
synthesized partition, folded against 1.2        identical netlists; exit 0, EQUIVALENT
locked bench on the folded RTL (CI at the fold)  top: bench 16 of 16, coverage, mutants pass;
                                                 partition: bench 14 of 14, coverage, mutants
                                                 pass; latency 22, 2 cycles an image
partition through placement, its equivalence     pass (CI, 955 s in all)
checks, early sign-off of both levels, floorplan
and table port checks
================================================ ===============================================

Lines from the CI log::

  PASS  bench        16 of 16 items passed, 175 s
  PASS  mutants      2 of 2 items passed, 576 s
  figures: bench_cycles_per_image=2 bench_latency_cycles=22
  CI top function: 578 s, exit 0
  CI partition function: 262 s, exit 0
  exit 0 after 955 s

The equivalence jobs compared the netlists of ``release_1_2_repeat`` (golden) with those
synthesized from the folded sources, with the 1.2 partition views and the SRAM views as boxes,
clocks ``clk`` and ``ctl_clk``, and the control rule off at the top, as in the project's own
equivalence checks. The bench has not yet run on netlists synthesized from the folded sources
beyond what CI runs; since these are identical to the 1.2 netlists, sign-off's gate-level
runs of ``release_1_2_repeat`` stand for them.
