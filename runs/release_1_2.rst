Release 1.2 sign-off
====================

Run ``release_1_2`` is one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
``13fa1ce``, with an empty build folder, at eight threads, in 58 minutes. It built the partition, the 1.0 top,
the 1.1 ECO and the 1.2 ECO from committed files, signed off both levels, ran the own checks on
the 1.2 layout, built the views, compared the mask layers of 1.1 and 1.2 and ran the TRACKS_OFF
tests. It ended::

  SIGNOFF PASS seg_finder: 30 passed; not applicable: frozen, macros, levels, faults
  SIGNOFF PASS oshakati_tf_1_2: 33 passed; not applicable: faults
  MASK LAYERS PASS: no base layer changed, metal layers changed: 8
  TRACKS OFF CHECK PASS: the tests fail on the routed 1.1 top and pass on the synthesized and routed 1.2 top
  MAKE SIGNOFF PASS: both levels of release 1.2 signed off, own checks passed, views built

At the top, ``frozen`` compared the layout with the final 1.1 top, and ``equiv`` proved it equal
to the synthesized 1.2 RTL::

  PASS  frozen       8 of 8 items passed
        note: clock_tree: frozen.except allows 1 changes
  PASS  equiv        6 of 6 items passed
        note: compared only with scan_en = 0, scan_mode = 0

The frozen table keeps ``base_layers`` (every cell, fill included, in its place, and every layer
below mcon), ``pins``, ``pin_order``, ``outline`` and ``clock_tree``, and names ``via4`` and
``met5`` under ``layers``. Sign-off freezes the wires and vias of each layer named there, so
the layers that the change uses, mcon to met4, are not named; the per-layer GDS comparison
lists them instead. ``except`` names only ``spare_control_3_dfxtp_2_0``, the spare flop that
became TRACKS_OFF and a new sink of the clock tree. Sign-off's patch figures: cells added,
removed, resized and moved 0, nets rerouted 51.

Mask layers
-----------

``make LEVEL=oshakati_tf mask-layers`` compared the merged GDS of 1.1 and 1.2, partitions and
SRAMs included, flat, layer by layer. Every layer below mcon is the same. The changed layers,
with the area of their difference:

============ ============ ============
layer        GDS          XOR (um2)
============ ============ ============
mcon         67/44        3.90
met1         68/20        378.29
via          68/44        7.90
met2         69/20        299.90
via2         69/44        5.16
met3         70/20        524.20
via3         70/44        2.40
met4         71/20        338.55
============ ============ ============

li1 (67/20) holds 24 more shapes with the same geometry: the li1 pads of the new mcon vias,
each inside the li1 of the pin it lands on. via4 and met5 did not change.

Figures of 1.1 and 1.2
----------------------

The 1.1 figures are those of ``release_1_1``, except flat timing and clock insertion, which are
those of ``flat_timing_3`` with the extraction that the flat check now uses. Slack in ns.

========================================= ====================== ======================
figure                                    1.1                    1.2 (``release_1_2``)
========================================= ====================== ======================
top setup, func, ss / tt / ff             +1.427 / +3.332 /      +1.427 / +3.332 /
                                          +4.218                 +4.218
top hold, func, ff / tt / ss              +0.052 / +0.125 /      +0.052 / +0.125 /
                                          +0.321                 +0.321
top setup / hold, shift, ss / ff          +9.617 / +0.052        +9.616 / +0.052
partition setup / hold, func              +2.389 / +0.084        +2.389 / +0.084
flat setup / hold, func, slow             +1.428 / +0.321        +1.428 / +0.321
flat setup / hold, func, fast             +4.218 / +0.052        +4.218 / +0.052
flat setup / hold, shift, slow            +9.617 / +0.321        +9.616 / +0.321
flat setup / hold, shift, fast            +11.649 / +0.052       +11.648 / +0.052
insertion at ss, flat                     4.882 to 5.361 ns      4.882 to 5.361 ns
skew at ss / tt / ff, flat                0.456 / 0.235 / 0.156  0.456 / 0.235 / 0.156
IR drop, top, VDD                         0.74%                  0.74%
top power                                 113.4 mW               113.4 mW
top's own synthesized cells               32,010                 32,092
top's placed cells                        39,267                 39,267
cells of all levels                       121,885                121,967
mutants, all / control, partition         96.7% / 85%            96.7% / 85%
mutants, all / control, top               90% / 90%              93.3% / 90%
coverage, lines / branches, top           100% / 98.7%           100% / 98.7%
bench runs, top                           11                     12
========================================= ====================== ======================

The top's synthesized cells count the 1.2 RTL as synthesis maps it; the layout has the same
39,267 placed cells as 1.1, since the change takes spares. The partition's figures are those of
its unchanged layout. Survivors in this run: partition 10, 90, 93 and 96; top 2, 18, 96 and 104,
each argued equivalent in ``mutants_1``, the partition's four also run in lockstep in
``mutants_2``.

The new register
----------------

``spare_control_3_dfxtp_2_0`` is clocked from the leaf of the settings clock gate. Its clock
arrives at 4.774 to 5.276 ns at ss (early to late), 2.591 to 2.864 ns at tt and 1.721 to 1.902
ns at ff, inside the block's insertion window. Shift hold on its scan arcs at ff is +0.427 ns
into it and +0.424 ns out of it (run ``release_eco_2``). The own scan shift check shifted all 72
chains of the top, 1,459 cycles, with the chain of ``scan_in[65]`` now 364 flops long.

Own checks
----------

``SCAN SHIFT PASS`` (15 chains in the partition, 72 in the top), ``RESET X PASS``, ``CLOCK
INSERTION PASS`` and ``FLAT TIMING PASS`` for func and shift, at both levels, on the 1.2 layout.
The TRACKS_OFF tests failed on the routed 1.1 top with errors that name TRACKS_OFF, REVISION or
bit 8 in each of the four runs (10, 87, 30 and 42 errors), and passed on the synthesized and the
routed 1.2 top. The first lines on 1.1::

  release_1_1 tracks_registers: BENCH FAIL: 10 errors in test tracks_registers, exit 0
  ERROR INFO read 00000043: REVISION 0, expected 1, pattern counts 43, expected 43
  ERROR CONTROL bit 8 alone: read 00000000 from 0000, expected 00000100
  release_1_1 tracks_off: BENCH FAIL: 87 errors in test tracks_off, exit 0
  ERROR TRACKS_OFF set at cycle 20: load at edge 1001 with TRACKS_OFF set sends trk_first 1
    valid 111 data f3a9029eacf837287f176f00

The TRACKS_OFF write takes effect 0 ``clk`` cycles after its acknowledge (specification,
Configuration changes): the ``tracks_timing`` run moved the acknowledge over every edge from 24
before to 4 after a load, and every load after the acknowledge used the new value.

Not run in this run
-------------------

The failing-input tests of the own checks are not part of ``make signoff``. They were run once
each while the release was built:

* ``checks-test`` and ``flat-timing-test`` with the new extraction (``flat_timing_3``).
* ``make LEVEL=oshakati_tf metal-eco-test`` on the stage of commit ``6c92b01``: the stage, asked
  for 2 ns of setup slack, stopped with ``ECO: the patched layout fails (timing misses, 0 antenna
  violations, 0 cells changed)`` and wrote no database.
* ``make LEVEL=oshakati_tf mask-layers-test`` with the script of commit ``efce596``: a
  ``nand2_1`` of the 1.1 top moved by one site (0.46 um) failed the comparison on 18 base
  layers (diff 1.27 um2, poly 1.21 um2, li1 1.37 um2), all within about 2 um of the cell. The
  same script passed 1.1 against itself and failed 1.0 against 1.1 on 15 base layers.
* ``make mutant-lockstep-test`` (``mutants_2``).

Each comparison of two merged GDS files takes about 5.5 minutes at four threads.
