Release 1.0
===========

Run ``release_1`` is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
``954cfed``, with an empty ``build/`` and eight threads. It built both levels to GDS, wrote the
generated sign-off configuration, ran the sign-off command with the release bars on each level,
the own checks on both routed levels and the hand-off views, in 40 minutes::

  SIGNOFF PASS seg_finder: 30 passed; not applicable: frozen, macros, levels, faults
  SIGNOFF PASS oshakati_tf: 31 passed; not applicable: frozen, rebuilt, faults
  SCAN SHIFT PASS: 15 chains, 1355 cycles shifted        (partition)
  SCAN SHIFT PASS: 72 chains, 1455 cycles shifted        (block)
  RESET X PASS
  CLOCK INSERTION PASS
  FLAT TIMING PASS: func shift
  MAKE SIGNOFF PASS: both levels signed off, own checks passed, views built

Both record checks compared the run's figures with ``runs/signoff.csv`` and passed. The layouts
repeated those of ``seg_signoff_3`` and ``top_signoff_3``: every sign-off figure and the flat
timing record were equal.

Worst slack, ns
---------------

============ ====== =============== =============== =============== ===============
level        mode   setup ss        setup tt / ff   hold ff         hold tt / ss
============ ====== =============== =============== =============== ===============
seg_finder   func   +2.389          +4.157 / +4.554 +0.084          +0.190 / +0.450
seg_finder   shift  +23.362         +26.411 / +27.527 +0.084        +0.190 / +0.450
oshakati_tf  func   +1.447          +3.332 / +4.218 +0.052          +0.125 / +0.321
oshakati_tf  shift  +9.616          +11.119 / +11.649 +0.052        +0.125 / +0.321
flat         func   +1.422          -               +0.095          -
flat         shift  +9.632          -               +0.095          -
============ ====== =============== =============== =============== ===============

The flat figures come from the block's own check, setup at ss and hold at ff only.

Clock, power and size
---------------------

================================= ============================================
figure                            value
================================= ============================================
insertion, flat, ss / tt / ff     4.854 to 5.278 / 2.654 to 2.863 /
                                  1.770 to 1.906 ns
skew, flat, ss / tt / ff          0.404 / 0.199 / 0.129 ns
mean arrival, top's registers     5.007 ns at ss (sign-off)
partition's own tree              2.159 ns, skew 0.083 ns at ss
IR drop, partition                0.0094% on VDD and VSS
IR drop, top                      0.74% VDD, 0.31% VSS
power, workload                   113.4 mW block (95.5 mW in the macros:
                                  SRAMs and partitions); 8.0 mW a partition
cells                             partition 22,488, top's own 32,392 at
                                  synthesis; 122,267 all levels
================================= ============================================

Not run
-------

The views were not read by another team's tools. No metal density fill is drawn. The
testbench's checks of the interface points settled after this commit, and the table port
assertion, landed in the next commit with function-level sign-off runs of their own
(``bench_2``); they change no RTL, constraint or flow file.
