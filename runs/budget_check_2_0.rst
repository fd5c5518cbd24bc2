Run budget_check_2_0: the port budget check on the release 2.0 layouts
=======================================================================

The port budget check (``make LEVEL=oshakati_tf budget-check``, ``scripts/port_budgets.tcl``)
reads every port of every partition instance flat, at ss, tt and ff, in function and shift mode,
against the budget of that mode in ``constraints/seg_finder/budgets.csv``. It ran on copies of the
routed layouts and extracted parasitics of run ``release_2_0_head`` (commit 6fadbc0, whose routed
DEFs equal those of release 2.0), with the budget table of commit 2db2735. Each mode took 14 s.

Function mode fails, shift mode passes::

  Port budgets: FAIL func control input max, corner slow, u_seg1: 6 of 7 pins over budget, worst margin -1.408 ns at pattern_en[2]
  Port budgets: FAIL func control input max, corner slow, u_seg2: 6 of 7 pins over budget, worst margin -1.386 ns at pattern_en[2]
  Port budgets: FAIL func control input max, corner slow, u_seg3: 6 of 7 pins over budget, worst margin -2.221 ns at min_layers[1]
  Port budgets: FAIL func control input max, corner slow, u_seg4: 7 of 7 pins over budget, worst margin -2.181 ns at min_layers[1]
  Port budgets: FAIL func control input max, corner typ, u_seg3: 1 of 7 pins over budget, worst margin -0.109 ns at min_layers[1]
  Port budgets: FAIL func control input max, corner typ, u_seg4: 1 of 7 pins over budget, worst margin -0.084 ns at min_layers[1]
  Port budgets: FAIL func control input min, corner fast, u_seg2: 1 of 7 pins over budget, worst margin -0.041 ns at rst_n
  PORT BUDGETS FAIL

========= ====== ==== ======= ======= ================================ ====== =======
group     dir    side budget  seen    worst                            corner margin
========= ====== ==== ======= ======= ================================ ====== =======
hits      input  max  5.7     5.603   ``u_seg3/hit_data[306]``         ss     +0.097
hits      input  min  -0.15   -0.073  ``u_seg1/hit_data[254]``         ss     +0.077
segments  output max  7.35    6.590   ``u_seg1/seg_first``             ss     +0.760
segments  output min  0.1     0.111   ``u_seg3/seg_data[4]``           ff     +0.011
control   input  max  2.2     4.421   ``u_seg3/min_layers[1]``         ss     -2.221
control   input  min  0.15    0.109   ``u_seg2/rst_n``                 ff     -0.041
========= ====== ==== ======= ======= ================================ ====== =======

The control inputs break their budget on both sides, as the README of 2.0 said, but by far more
than it said. The old flat check took one worst-slack path for each group, which was always
``rst_n``: ``u_seg4/rst_n`` at 2.645 ns is reproduced here exactly. It never read ``pattern_en``
and ``min_layers``, which come from the control registers in the west over long shared wires.
They arrive up to 4.421 ns after the mean clock, but the partition registers them with about 6
ns of setup slack left, so no flat path fails and the top's repair, which works to the
partition's real arcs, left them slow. The minimums at ss and tt all pass. The hits minimum is
tightest at ss (+0.077 ns), not at ff.

In shift mode every group passes against the 25 ns of the new shift rows: scan inputs reach the
partitions up to 21.995 ns after their clock and the chains leave 22.257 ns, which the 20 ns of
the old shift constraints would have failed. The least shift margin is the scan inputs' minimum,
+0.005 ns at ss on ``u_seg1/scan_in[0]``.

In each instance 14 segment bits (``seg_data`` 7 to 12, 15, 23 to 28 and 31) have no load at the
top, which reads bits 0 to 6, 13 and 14 of each segment. The check confirms that nothing is
connected to such a pin and reports it as open rather than as an untimed pin.

The check was also seen to fail on planted faults: a shift budget for the chains set to 22.2 ns,
under what is seen (``make LEVEL=oshakati_tf budget-check-test``, failing at ``u_seg2/scan_out[10]``
by 0.057 ns), and by hand on a missing table, an unreadable line, a pattern that matches no port,
a port in no group, a wrong direction, a ``none`` group that a path reaches and a ``timed`` group
that none reaches.
