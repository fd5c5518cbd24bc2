Top clock tree: trunk, balance and insertion
============================================

Run ``top_cts_1`` builds the top's clock tree on the placement of ``top_place_10`` with the routed
partition views. Figures at the tree step are on placement parasitics. Routed figures are from the
kit's extraction rules on the database of ``top_route_3``.

Trunk
-----

The middle channel between ``u_seg2`` and ``u_seg3`` holds no rows, so ``clock_trunk.tcl`` lays the
trunk before the tree is built: a ``clkbuf_16`` in the hit strip beside the ``clk`` pin, one wire up
the channel and a second ``clkbuf_16`` as the root in the first row over the partitions (y = 1,047
um). Both buffers and the wire between them are kept with ``set_dont_touch``, and the tree is built
behind the root. Without that the tree builder took the dont-touch net for its own, left 1,434 sinks
on one net and reported 11 ns of latency.

Balance
-------

The tree builder reads the partitions' clock tree delay from their views (``max_clock_tree_path``,
1.96 to 2.47 ns at ss) and balances their flops against the top's. A skew bound of 0.4 ns keeps it
from spending skew on timing. It reported the clock gates 1.22 ns ahead of the last register, which
is where a gate stands, and the registers 0.49 ns apart with derates.

The SRAMs were not clocked ahead of the top's flops, as the stock tree had done at other tops. The
table below gives the arrival midway between early and late at each group of clock pins.

============================ ====================== ======================
group                        ss, routed (ns)        ff, routed (ns)
============================ ====================== ======================
top flops (3,984 on clk)     4.41 to 4.78           1.60 to 1.73
SRAM clock pins (14)         4.56 to 4.72           1.63 to 1.69
partition clock pins (4)     2.58 to 2.63           0.95 to 0.96
partition flops, with views  about 4.49 to 4.86     about 1.70 to 1.71
============================ ====================== ======================

Insertion
---------

The tree alone gave a mean of 3.88 ns at ss, below the specification's window of 4.6 to 5.4 ns,
which is proposed to chip integration for the blocks on the same clock spine. ``cts_repair.tcl``
adds ``clkdlybuf4s25_2`` stages between the pin and the trunk driver until the mean reaches
5.0 ns, and takes back a stage that overshoots by more than the one before fell short. Two
stages gave 4.83 ns on estimates, and sign-off measured 4.72 ns on the routed layout.

The constraints are then read again, so that the port budgets count from the delayed tree, and
setup and hold are repaired (165 hold buffers, hold margin 0.1 ns).

============================================= ============
figure (estimates, after repair)               value
============================================= ============
worst setup slack at ss (ns)                   +1.01
worst hold slack at ff (ns)                    +0.10
mean clock arrival at ss (ns)                  4.83
============================================= ============

Not checked here: the partitions' flops are timed from their views, so the skew across the partition
edge rests on the views' clock tree delay and is an estimate until flat timing.
