Runs recovery_flat_1 and recovery_flat_2: the rebudget of the 2.0 partition
==========================================================================

The 2.0 partition was first built on the 1.0 budgets, with the hits minimum moved to -0.35 ns
while the hit path was reworked (run recovery_2). Flat timing of the routed 2.0 layouts of both
levels (``make LEVEL=oshakati_tf checks``, on the working tree of commit c446497 before its
budget change) is run ``recovery_flat_1``. From it the budgets were derived once by the method
of the 1.0 rebudget (run ``flat_timing_2``): the worst instance plus 0.3 ns for setup, less 0.05
ns for hold, rounded outward to 0.05 ns, with ``scripts/derive_budgets.py``. The partition and
the top were then built again on them, and flat timing ran again (run ``recovery_flat_2``, commit
593ebb7). Both runs extract each level as sign-off does and time setup at ss with max RC and hold
at ff with min RC.

Port budgets
------------

"Seen" is what flat timing gave at the partition's edge, counted from that instance's mean clock
arrival, at the worst instance. Scan and chains have no function path; their hold side is read in
shift mode and their setup side follows control and segments.

========= ====== ================ ========================== ============== ===========================
group     dir    1.0 max / min    seen in recovery_flat_1    2.0 max / min  seen in recovery_flat_2
========= ====== ================ ========================== ============== ===========================
hits      input  6.05 / -0.1      5.364 (u_seg1) /           5.7 / -0.15    5.353 (u_seg3) /
                 (-0.35 in force) -0.086 (u_seg2)                           -0.096 (u_seg4)
segments  output 6.95 / 0.1       7.045 (u_seg4) /           7.35 / 0.1     5.577 (u_seg4) /
                                  0.154 (u_seg2)                            0.076 (u_seg3)
control   input  2.35 / -0.05     1.871 (u_seg4) /           2.2 / 0.15     2.404 (u_seg3) /
                                  0.211 (u_seg1)                            0.299 (u_seg1)
scan      input  2.35 / -0.05     0.001 (u_seg4)             2.2 / -0.05    -0.004 (u_seg4)
chains    output 6.95 / 0.05      0.106 (u_seg4)             7.35 / 0.05    0.130 (u_seg1)
========= ====== ================ ========================== ============== ===========================

Two 2.0 budgets are exceeded in recovery_flat_2, and the rebudget was not repeated:

- control -max: the top's rebuilt placement brings the control inputs to ``u_seg3`` 2.404 ns after
  its mean clock, 0.204 ns beyond the budget of 2.2 ns. The flat setup slack on those paths is
  +4.654 ns or more, since the partition registers its control inputs, so no path fails. The
  partition's own sign-off times those inputs 0.204 ns more optimistically than flat timing does.
- segments -min: the top holds ``u_seg3``'s segment outputs from 0.076 ns, 0.024 ns short of the
  budget of 0.1 ns. Flat hold on those paths is +0.312 ns or more.

The hits minimum moved from -0.35 to -0.15 ns. The partition's hit delay cells stay, one a bit,
and the partition's other hold cells fell from 200 to 21 (2.0 RTL, runs recovery_7 and recovery_flat_2).

Flat slack of each instance, function mode
------------------------------------------

Setup at ss and hold at ff, in ns, recovery_flat_1 / recovery_flat_2. "Into" counts paths from the
top into the instance, "out" from it to the top, "inside" within it.

========= ================ ================ ================ ================ ================ ================
instance  into setup       out setup        inside setup     into hold        out hold         inside hold
========= ================ ================ ================ ================ ================ ================
u_seg1    +2.237 / +2.201  +4.759 / +5.343  +1.938 / +2.115  +0.353 / +0.214  +0.349 / +0.395  +0.082 / +0.091
u_seg2    +2.332 / +2.246  +4.462 / +5.215  +1.938 / +2.115  +0.325 / +0.207  +0.393 / +0.399  +0.082 / +0.091
u_seg3    +2.334 / +2.192  +4.245 / +5.080  +1.938 / +2.115  +0.325 / +0.228  +0.392 / +0.312  +0.082 / +0.091
u_seg4    +2.282 / +2.303  +3.822 / +5.052  +1.938 / +2.115  +0.338 / +0.188  +0.453 / +0.486  +0.082 / +0.091
========= ================ ================ ================ ================ ================ ================

=========== =============== ===============
whole block recovery_flat_1 recovery_flat_2
=========== =============== ===============
func setup  +1.431 (ss)     +1.566 (ss)
func hold   +0.076 (ff)     +0.091 (ff)
shift setup +10.102 (ss)    +10.343 (ss)
shift hold  +0.076 (ff)     +0.048 (ff)
=========== =============== ===============

Insertion and skew in recovery_flat_2 (``checks/clock_insertion.log``): at ss 4.950 to 5.367 ns
with a skew of 0.397 ns, at ff 1.801 to 1.946 ns with 0.138 ns (recovery_flat_1: ss skew 0.276
ns, ff 0.139 ns). Every own check of both levels passed in
both runs (scan chains, scan shift through 72 chains, reset X, clock insertion, flat timing).
