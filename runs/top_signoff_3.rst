Top sign-off: third whole run
=============================

Run ``top_signoff_3`` is the whole ``signoff run signoff/oshakati_tf.toml --record`` on the top
of ``top_route_8``, built on the views of ``seg_route_3``, with the kit's typical-only SRAM views
in sign-off. It took 25 minutes at eight jobs, DRC and mutants most of it, and ended::

  FAIL  levels       1 of 2 items passed
        fail pending/*: nothing fails under the pending row oshakati_tf:levels: remove the row
  FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row oshakati_tf:record: remove the row
  SIGNOFF FAIL oshakati_tf (not signed off): 29 passed; failed: levels, record

Every other check passed, crossings (9 of 9), mutants (86.7% and 90%) and the partition's level
among them. Both failures were the stale pending rows, which were removed, so that
``signoff/pending`` is empty.

========================================= ============== ==============
figure                                    top_signoff_2  top_signoff_3
========================================= ============== ==============
setup slack, func, ss / tt / ff (ns)      +0.967 / +3.454 / +4.267   +1.447 / +3.332 / +4.218
hold slack, func, ff (ns)                 +0.090         +0.052
setup / hold slack, shift (ns)            +9.378 / +0.090            +9.616 / +0.052
clock latency at ss, skew (ns)            4.868, 0.405   5.007, 0.428
port skew (ns)                            0.248          0.331
IR drop, VDD / VSS                        0.88% / 0.34%  0.74% / 0.31%
power (mW)                                112.5          113.4
mutants, all and control                  83.3% / 90%    86.7% / 90%
synthesized cells (top's own)             31,765         32,392
========================================= ============== ==============

The sign-off hold of +0.052 ns at ff is 0.04 ns below the flow's ECO check on the same layout
(+0.091 ns in ``release_1``), which extracts with the kit's rules too. The cause of the difference
was not traced; the ECO stage pads hold to 0.02 ns only, so a margin of 0.05 ns is left. Sign-off notes that 143 listed macro pins are held to the
SDC's limits, and that paths through the SRAMs are estimates.
