Runs recovery_2 to recovery_7: the recovery of release 2.0, stage by stage
=========================================================================

These runs built the recovery actions of the physical plan one after another on the
partition and the top, each judged at the stage that the plan names, and landed in commits
c5bb7bf (spares), b69a4ae (hit path, scan enable tree, synthesis effort, margins, route
criterion), 8773121 (RTL), c446497 (budgets) and 593ebb7. Each run was made on the working
tree of the build machine just before its commit, at 8 threads. Cell counts are the placed
standard cells as sign-off counts them (fill, taps and macros left out, antenna diodes and
spares in), with the spares also taken out where the target needs it. Slack at the clock tree
is the flow's estimate after its repair; slack after routing is the routed ECO's on sign-off's
extraction (commit 998c997). The sign-off figures of the result are in the release record.

recovery_2: the hit path (actions R1 and R2), partition
--------------------------------------------------------

Hits may change at the partition's mean clock arrival less the hits budget, and reach both
capture registers of their bit. In 1.2 each hit passed a port buffer, which hold repair had
mostly made a delay cell, and 99 more hold cells. The trials, all on the 1.2 RTL:

=========================================== ========= ========= ======== ==================
partition setting                           hold ends hold      cells at  route
                                            at CTS    cells     CTS
=========================================== ========= ========= ======== ==================
no input port buffers, hits min -0.1 ns     620       330       -        265 antenna nets,
(run recovery_1)                                                         overflow, stopped
port buffers, hits min -0.4 ns              785       631       24,622   not run
one dlygate4sd3_1 per hit at the pin,       368       210       24,535   not run
-0.4 ns, hold margin 0.1 ns
the same, -0.35 ns, hold margin 0.05 ns     128       97        24,422   clean at density
                                                                         0.55
=========================================== ========= ========= ======== ==================

The delay cell stands at the pin, so the pin's wire is short and the long wire to the capture
registers has a driver, which cured the antenna faults of recovery_1. It is held from repair,
which would otherwise size or remove it. The minimum of -0.35 ns was taken from the top's hold
on the hit pins with the top's buffers gone (-0.29 ns at ff before margin), and was derived
again from flat timing afterwards (run recovery_flat_1, -0.15 ns). Clocking the capture
registers early in place of the padding was looked at and dropped: the history registers of
``u_hit_stretch`` copy the capture registers with no logic between, so every bit of skew taken
from the hits is lost again on 768 register-to-register paths.

recovery_3: the hit path at the top (R1)
----------------------------------------

The top's ``hit_*`` pins stand under the partition pins that they feed. The hit wire script
now takes the port buffer and the repeaters behind it off each hit (1,540 port buffers; 2,232
cells with the repeaters on the 1.2 RTL). With the partition's hits minimum at -0.1 ns the
top's repair then met 1,783 hold ends at the tree, most of them hit pins (worst -0.292 ns at
``u_seg4/hit_data[370]``), and inserted 3,226 hold buffers without closing them. With the
partition padded for -0.35 ns the top met 3 hold ends at the tree.

Sign-off then refused the unbuffered hit pins (run ``recovery_8`` below): its electrical check
wants a buffer or pad between every port and the logic behind it, and counts a partition as
logic. The top's hit pins take their port buffer again, under the pin as in 1.2, and only the
repeaters behind it stay out. The partition's delay cell stands as its pins' buffer.

recovery_4: synthesis effort and the scan enable tree (R4)
----------------------------------------------------------

=============================================== ========= ======== =========
partition, 1.2 RTL                              synthesis worst    cells at
                                                cells     slack    CTS
=============================================== ========= ======== =========
medium effort, registers kept (1.2)             22,488    +0.716   24,422
high effort                                     21,784    +0.105   -
medium effort, registers not kept               22,076    +1.032   -
high effort and the scan enable tree            21,784    +0.105   23,584
=============================================== ========= ======== =========

Slack here is synthesis's own estimate. High effort was taken for the partition. Letting
synthesis merge registers saved 412 cells but would need ``retimed`` rows and their proof, so
it was not taken. At the top, high effort gave 30,694 cells against 31,738 with the 1.2
partition's views, and 31,864 against 31,738 with the new ones, since the top's netlist follows
the partition's timing view; the top stays at medium.

In the partition, repair had built ``scan_en``'s fanout of 5,062 pins from about 600 small
buffers. The top's scan enable tree script, moved to ``flow/common``, now builds it in both
levels; in the partition with leaves of 48 loads and branches of 6, 171 buffers in 5 levels.

recovery_5: spares (R7)
-----------------------

With 330 spares in 15 clusters the partition came to 24,097 placed cells (23,767 without the
spares) on the 1.2 RTL, +1.651 ns setup and +0.085 ns hold after routing. The top keeps its 460.
At the top the middle of one track part lay in the crowded strip north of the pT tables, with
346 um2 free where the cluster needs 420; the script now takes the nearest register with room.

recovery_6: the top's repair buffers (R6)
-----------------------------------------

With the hit buffers gone, 3,381 to 3,899 repair buffers were left at the top, about 3,400 of
them from timing-driven global placement. Three placements tried to keep them out, on the 1.2
RTL with the partition of recovery_5:

============================================= ======== ========= =================
top setting                                   cells at setup at  global route,
                                              CTS      CTS (ns)  edges over
============================================= ======== ========= =================
timing-driven placement keeps its buffers     36,834   +0.88     33
placement buffers dropped (keep below 0)      34,892   +0.51     18 to 88
the same at density 0.45                      34,966   +0.90     33
placement buffers kept below 0.25 overflow    36,949   +1.18     34
============================================= ======== ========= =================

None of them routed, and the overflow sat at the mouths of the SRAM channels and over the pT
tables. The placement buffers were kept, and the cells were found in the RTL (recovery_7).

recovery_7: the 2.0 RTL (R3 and R5)
-----------------------------------

================================ =============== =============== =============== ===============
figure                           partition 1.2   partition 2.0   top 1.2         top 2.0
================================ =============== =============== =============== ===============
synthesized cells                22,488          18,652          31,738          27,813
registers                        5,056           5,058           4,077           3,509
placed cells at CTS              23,584          -               36,834          32,894
placed cells after routing       24,097          20,951          -               33,232
the same, spares out             23,767          20,621          -               32,772
setup / hold after routing (ns)  +1.651 / +0.085 +1.870 / +0.081 -               +1.566 / +0.048
================================ =============== =============== =============== ===============

The 1.2 columns hold the 1.2 RTL on the 2.0 flow. The 2.0 figures are those after the rebudget.
With the 2.0 RTL the top's global route left 8 to 69 gcell edges over the capacity that the layer
adjustments leave, each by one track, every edge with free tracks (the router's own summary), 8
of them where one clock leaf crosses the east end of ``u_pt_ram1``. The route check now counts an
edge as overflow only when no track is left on it; detailed routing ended with no violation.

The partition's power on the workload was measured once on the way (``signoff run
signoff/seg_finder.toml --only power``, 2.0 RTL before the rebudget): 5.949 mW against 8.035 mW,
of it clock 1.252 (2.561), sequential 1.669 (4.079) and combinational 3.028 (1.395) mW. The
hit delay cells raise the combinational share, since each switches with its hit.

recovery_8: sign-off of the recovered layouts, and the port buffers
-------------------------------------------------------------------

A whole ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 593ebb7 failed in one
check of each level and passed every other (27 each): ``electrical`` found ``rst_n`` of the
partition and the 1,540 hit pins of the top meeting logic with no buffer. The top's ``levels``
check failed with it, since it reads the partition's verdict. Commit cd7d919 buffers the
partition's other data inputs (22 ``buf_2``), and 29e2144 puts the top's hit port buffers back.
After both, ``signoff run ... --only electrical,slack`` passed on each level: partition +1.893 ns
setup and +0.097 ns hold, top +1.599 ns and +0.052 ns. The top then has 34,553 placed cells,
34,093 without its spares.

Not run here: the release run of these layouts (see the release record).
