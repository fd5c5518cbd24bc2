Run equivalence_2_0_repeat: the equivalence steps of release 2.0 repeated from committed sources
=================================================================================================

Command: ``make release-equivalence-test`` and ``make release-equivalence``, on the working tree
of commit 25d49f4 with the line that includes the make file added. Every job ran alone on four
threads, beside other runs of the machine. The whole set took 26.6 minutes, of which the
sequential job of the whole top took 22.3.

Sources
-------

The 1.2 side is the RTL that the 1.x build tree writes, which equals ``rtl/`` at commit 96c0d13.
The 2.0 side is ``rtl/``. Each intermediate tree of the record is a copy of one of them with the
patches below applied in order. Each patch was taken from the working trees of the record as the
difference of the step's sources from its base, and applying it gave those trees again byte for
byte.

=============================== ================================== ===============================
tree                            built from                         change
=============================== ================================== ===============================
``partition_clock_gates``       1.2                                the partition's gates (R3)
``partition_pattern_match``     ``partition_clock_gates``          the pattern match rewrite (R5)
``top_zone_image``              1.2                                the 2.0 ``zone_image``
``top_rewrites``                ``top_zone_image``                 ``zone_match`` rank and
                                                                   ``zone_merge`` key distance
``top_gates_open``              2.0                                the new gates held open, with
                                                                   the 1.2 hold of the read data
=============================== ================================== ===============================

The record's working trees held two R5 trees of the partition. The one that became 2.0 holds the
pattern match rewrite alone, and the other also rewrote the ghost cancel's key pairs, which 2.0
does not have. The repeat takes the first, so in the partition "the other combinational rewrites"
of the record are none.

Each job compares a reference of the golden tree, made by synthesis's reader with every slow
library of the level, with the other tree synthesized. The checker reads a gate netlist alone on
that side, so the record's jobs did the same: synthesized netlists at the partition, for the top's
R5 step and for the zone image, and placed netlists for the top's other steps. At the top the
partition is a black box with the ports of its own RTL, where the record's jobs read its timing
view. The zone image is checked as its own top, as in the record, and only that step and the
partition list one clock.

Results
-------

============================ ============================= ===================================== =======
step                         record                        repeat                                time (s)
============================ ============================= ===================================== =======
partition, 1.2 against 1.2   exit 0                        exit 0                                8
partition, clock gates       764 points differ             764 points differ, exactly the group  57
partition, rewrites          exit 0                        exit 0                                15
partition, hit history       not proved                    not proved (unmatched registers)      23
top, R5 rewrites             exit 0                        exit 0                                32
top, ``zone_image``          exit 0, sequential            exit 0, sequential                    11
top, clock gates             375 points differ             375 points differ, exactly the group  74
top, whole, paired           stops, no partner             stops, no partner                     35
top, whole, sequential       undecided after 22 minutes    undecided after 22 minutes            1,339
============================ ============================= ===================================== =======

The summary line was::

  RELEASE EQUIVALENCE AS RECORDED: all 9 steps, 4 proved, 2 differing in the recorded group, 3 not proved (partition_history, top_paired, top_sequential) (26.6 min)

The differing points of both gate steps are exactly the recorded groups: ``select_pair`` and the
middle and final candidates in the partition, and ``sign``, ``d5`` to ``d3`` with the alive and
slot registers of ``zone_merge`` at the top. The first job finds as many points differing as the
group holds flip-flops, every listed point is in the group, and a second job, with the group
clocked from ``clk`` again, ends equal. The report names only the first 539 of the partition's
764 points, and the top's first job leaves 5,344 points undecided, so neither could show this
alone.

In the steps that are not proved, the registers without partner include those that the record
names: the 1.2 history image ``older_image`` in the partition, and at the top the 1.2
``upper_image`` (341 bits) and all eight new clock gates. The counts of differing points in these
steps changed between runs (3,595 to 3,666 in the partition, 937 to 942 at the top), because the
checker's diagnosis has a time share of its own. They are not compared with the record.

Planted difference
------------------

The test complements bit 0 of the next state of ``u_ghost_cancel.select_pair`` in the
``partition_pattern_match`` tree and runs the rewrite step, which the record proves::

  partition_rewrites: FAIL: not proved (exit 1, unmatched-registers), 1 points differ: u_ghost_cancel.select_pair[0]$_DFF_P_:data (11 s)
  RELEASE EQUIVALENCE FAIL: 0 of 1 steps as recorded, departing: partition_rewrites (0.2 min)
  PASS: the release equivalence failed the rewrite step at the planted bit alone

Not checked
-----------

The whole of 2.0 is still not proved equal to 1.2 in one job. The sequential job of the whole top
ends undecided, as in the record, and holds most of the run time.
