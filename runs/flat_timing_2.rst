Rebudget of the partition and the second flat run
=================================================

The partition's ports were budgeted once from the top's first placement (``seg_budget_1``)
and timed flat across both routed levels in ``flat_timing_1``. The flat check now also writes,
for each port group of each instance, the time at the partition's edge counted from that
instance's mean clock arrival (``flat_budgets_func.csv``). From ``flat_timing_1`` the budgets
were derived once as the physical plan states (worst instance plus 0.3 ns for setup, less
0.05 ns for hold, rounded outward to 0.05 ns). The partition was then rebuilt on them, its
whole sign-off passed (``seg_signoff_3``), its views were rewritten, the top was rebuilt on
them (``top_route_8``, signed off in ``top_signoff_3``), and flat timing ran again
(``flat_timing_2``, ``make LEVEL=oshakati_tf checks``): each level's final netlist, each level's
extracted parasitics (the partition's at ``u_seg1`` to ``u_seg4``), both modes, setup at ss
with max RC and hold at ff with min RC.

Both levels were extracted with the router's own extractor, and sign-off's extraction reads the
1.0 top +1.446 ns setup and +0.052 ns hold (``flat_timing_3``).

Port budgets
------------

"Seen" is the figure that flat timing gave at the worst instance, named after it.

========= ======= ============== ===================== ============== ===================
group     dir     before max/min seen in flat_timing_1 after max/min  seen in flat_timing_2
========= ======= ============== ===================== ============== ===================
hits      input   6.5 / 0.0      5.750 (u_seg3) /      6.05 / -0.1    5.732 (u_seg4) /
                                 -0.012 (u_seg2)                      -0.030 (u_seg4)
segments  output  7.0 / 0.0      6.604 (u_seg4) /      6.95 / 0.1     6.870 (u_seg4) /
                                 0.168 (u_seg3)                       0.157 (u_seg2)
control   input   3.0 / 0.35     2.037 (u_seg4) /      2.35 / -0.05   2.027 (u_seg4) /
                                 0.034 (u_seg1)                       0.117 (u_seg3)
scan      input   3.0 / 0.0      shift 0.047 (u_seg1)  2.35 / -0.05   no function path
chains    output  7.0 / 0.0      shift 0.133 (u_seg4)  6.95 / 0.05    no function path
========= ======= ============== ===================== ============== ===================

Reasons for the changes:

- hits: the 6.5 ns had allowed 0.8 ns for the top's pin buffers and 0.7 ns of skew; the flat
  arrival was 5.75 ns. Their earliest arrival was 12 ps before the partition's mean clock, so
  the old -min of 0.0 was optimistic by that much. The partition now pads hold for -0.1 ns.
- segments: the top used up to 6.6 ns after the edge of ``u_seg4``, the outer instance, whose
  segments travel furthest to the zone logic.
- control: the old -min of 0.35 ns was optimistic by up to 0.32 ns (``u_seg1`` saw the inputs
  0.034 ns after its mean clock), and the -max of 3.0 ns was 1 ns more than any instance needed.
- scan and chains follow control and segments.

The rebuilt top uses 0.27 ns more after ``u_seg4``'s segment pins than before (6.870 ns), so
that budget keeps 0.080 ns of its 0.3 ns margin. Every other group keeps 0.07 ns or more. The
flat slack on those paths is +3.377 ns, because the partition drives its segment outputs from
registers. No second rebudget was made.

Flat slack of each instance, function mode
------------------------------------------

Setup is at ss and hold at ff, in ns. "Into" counts paths from the top into the instance,
"out" paths from it to the top, "inside" paths within it.

========= ================ ================ ================ ================ ================ ================
instance  into setup       out setup        inside setup     into hold        out hold         inside hold
          before / after   before / after   before / after   before / after   before / after   before / after
========= ================ ================ ================ ================ ================ ================
u_seg1    +3.102 / +2.769  +4.600 / +4.795  +2.825 / +2.694  +0.089 / +0.207  +0.371 / +0.489  +0.118 / +0.102
u_seg2    +3.098 / +2.783  +4.479 / +5.073  +2.825 / +2.694  +0.088 / +0.189  +0.409 / +0.485  +0.118 / +0.102
u_seg3    +3.097 / +2.779  +4.316 / +4.878  +2.825 / +2.694  +0.093 / +0.191  +0.347 / +0.520  +0.118 / +0.102
u_seg4    +3.116 / +2.627  +4.064 / +3.377  +2.825 / +2.694  +0.088 / +0.188  +0.363 / +0.601  +0.118 / +0.102
========= ================ ================ ================ ================ ================ ================

=========== ================= =================
whole block flat_timing_1     flat_timing_2
=========== ================= =================
func setup  +0.882 (ss)       +1.422 (ss)
func hold   +0.088 (ff)       +0.095 (ff)
shift setup +9.411 (ss)       +9.632 (ss)
shift hold  +0.088 (ff)       +0.095 (ff)
=========== ================= =================

Hold into the partitions rose by 0.1 ns, as the -0.1 ns hits budget intends. Setup into them
fell by 0.3 to 0.5 ns, since the hold padding on the hits lengthens those paths inside the
partition. The outer instance ``u_seg4`` limits the segment and control budgets. Its longer
clock tap costs little: its flops sit 0.01 ns later than the inner ones' at ss (4.825 against
4.815 to 4.827 ns mean), because the top balances the taps, but the top needs 1.2 to 1.4 ns
more after its segment pins than after the other instances' (6.870 ns against 5.499 to
5.669 ns seen), which is its longer wire to the zone logic.

Clock
-----

============== ================ ================ ================
corner         ss               tt               ff
============== ================ ================ ================
insertion      4.854 to 5.278   2.654 to 2.863   1.770 to 1.906
skew           0.404            0.199            0.129
============== ================ ================ ================

Insertion is the late arrival from the ``clk`` pin, in ns, at every flip-flop and SRAM clock
pin with the partitions' trees flat; skew is between arrivals midway between early and late.
Both are within the specification's 6.0 ns and 0.7 ns, and the mean arrival at ss lies in the
4.6 to 5.4 ns window. The scan shift simulation through all 72 chains and the four-state reset
simulation of the same netlists passed.
