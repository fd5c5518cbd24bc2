Release 1.1 sign-off
====================

Run ``release_1_1`` is one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
``cb3dc68``, with an empty build folder, at eight threads. It took 40 minutes: 9 to build the
partition, the 1.0 top, the patched sources, the 1.1 synthesis and the ECO, and the rest for the
sign-off of both levels, the own checks and the views. It ended::

  SIGNOFF PASS seg_finder: 30 passed; not applicable: frozen, macros, levels, faults
  SIGNOFF PASS oshakati_tf_1_1: 33 passed; not applicable: faults
  MAKE SIGNOFF PASS: both levels of release 1.1 signed off, own checks passed, views built

At the top, ``frozen`` compared the layout with the routed 1.0 top and ``equiv`` proved it equal
to the synthesized 1.1 RTL::

  PASS  frozen       6 of 6 items passed
        note: placement: frozen.except allows 224 changes
        note: clock_tree: frozen.except allows 60 changes
  PASS  equiv        6 of 6 items passed
        note: compared only with scan_en = 0, scan_mode = 0

Figures of 1.0 and 1.1
----------------------

The 1.0 figures are those of ``release_1``. Slack in ns.

========================================= ====================== ======================
figure                                    1.0 (``release_1``)    1.1 (``release_1_1``)
========================================= ====================== ======================
top setup, func, ss / tt / ff             +1.447 / +3.332 /      +1.427 / +3.332 /
                                          +4.218                 +4.218
top hold, func, ff / tt / ss              +0.052 / +0.125 /      +0.052 / +0.125 /
                                          +0.321                 +0.321
top setup / hold, shift, ss / ff          +9.616 / +0.052        +9.617 / +0.052
partition setup / hold, func              +2.389 / +0.084        +2.389 / +0.084
flat setup, func, slow                    +1.422                 +1.211
flat hold, func, fast                     +0.095                 +0.095
flat setup / hold, shift                  +9.632 / +0.095        +9.633 / +0.095
insertion at ss, flat                     4.854 to 5.278 ns      4.854 to 5.279 ns
skew at ss / tt / ff, flat                0.404 / 0.199 / 0.129  0.404 / 0.199 / 0.129
IR drop, top, VDD / VSS                   0.74% / 0.31%          0.74% / 0.31%
top power                                 113.4 mW               113.4 mW
top's own synthesized cells               32,392                 32,010
top's placed cells                        38,671                 39,267
cells of all levels                       122,267                121,885
mutants, all / control, partition         86.7% / 80%            96.7% / 85%
mutants, all / control, top               86.7% / 90%            90% / 90%
coverage, lines / branches, top           100% / 98.7%           100% / 98.7%
bench runs                                10                     11
========================================= ====================== ======================

The flat figures come from the project's flat timing check, which extracts with the router's
own rules reader; sign-off reads the top's worst setup path, through the patch, 0.22 ns better
(run ``release_eco_1``). The partition's bench and coverage are those of the 1.1 bench, since
the partition is tested where it stands in the top. The partition's mutant score rose with the
new cases of ``mutants_1``.

Survivors in this run: partition 10, 90, 93 and 96; top 2, 18, 28, 96 and 104. All but top 28
are argued equivalent in ``mutants_1``; top 28 is open.

Own checks on the 1.1 layout
----------------------------

Scan shift through all 72 chains (1,455 cycles), the four-state reset check, clock insertion and
skew (60 spare flip-flops with their clocks tied low counted apart), and flat timing in both
modes passed. The partition's own checks passed as in ``release_1``.

Not run
-------

The views were not read by another team's tools. No metal density fill is drawn. The spares
were not exercised by a metal-only change.
