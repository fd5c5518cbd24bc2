Runs old_rtl_bench and top_2_1 to top_2_3: the function of release 2.2 and its layouts
======================================================================================

Release 2.2 changes the RTL of both levels (specification, New flag, Zone images, Straightness
patterns, Best three and merge, Segment match) and writes the views with the level's own OCV in
their checks. Both levels were built from synthesis with the release 2.1 flow, 8 threads each.

old_rtl_bench: the new cases on the 2.1 RTL
-------------------------------------------

The bench with the new model and cases, run by sign-off's bench check on the RTL of 2.1, fails
every new case with the faults' own symptoms (``test=cases``)::

  ERROR scenario does not show what it should: the block sends N as a valid track in crossing n+1
  ERROR scenario does not show what it should: the block sends A, B, C and N once each (sends 3)
  ERROR scenario does not show what it should: the block sends one track for the muon (sends 2)
  ERROR scenario does not show what it should: layers 1-4, then 5-6: the block sends the muon once, in crossing n (sends 2)
  ERROR scenario does not show what it should: layers 1-4, then 5, then 6: the block sends the muon once, in crossing n (sends 3)
  ERROR scenario does not show what it should: stations 1 and 3, then station 2: the block sends the muon once, in crossing n (sends 2)

The other runs fail against the new model where the rules changed (slot order and valid bits).
On the 2.2 RTL every run passes.

The partition
-------------

The partition synthesizes to 17,346 cells (18,728 in 2.1), since its stored counts became one
held bit a key. It routed with setup +2.030 ns and hold +0.108 ns in sign-off's timing, and the
project's own checks pass (scan shift through 15 chains, reset, insertion, flat timing).

top_2_1 to top_2_3: the top
---------------------------

The new image, its windows and the new flags took the top's synthesis from 27,917 to 37,840
cells and its estimated worst slack from -2.25 to -2.91 ns.

========= ============================================== ============ ============ ==============
run       change                                         setup (ss)   budget scene control max (check)
========= ============================================== ============ ============ ==============
top_2_1   new RTL, flow of 2.1                           +0.038 ns    -0.316 ns    -0.195 ns
top_2_2   enables copied per zone and key block, slot    +0.478 ns    -0.208 ns    -0.044 ns
          order by a counting tree, placement region
top_2_3   the six settings registers moved after         +1.586 ns    +0.024 ns    +0.222 ns
          global placement
========= ============================================== ============ ============ ==============

In top_2_1 the worst path ran from ``u_zone_image.straight_en[1]`` through 4.2 ns of fan-out
buffers and the new-flag logic into ``u_zone_match.item_new[12]``, and the next from
``u_zone_merge.alive_choice`` through the shared-segment removal and a full-adder count into
``slot_choice``. Each zone and block of 20 keys now has its own copy of the enables, and the
slot order counts the candidates ahead only up to three.

The control inputs missed their budget because placement put ``u_ctl_regs.pattern_en`` and
``min_layers`` at (526, 1828) um, about 850 um north of the partitions' control pins::

  Port budgets: FAIL func control input max, corner slow, u_seg3: 5 of 7 pins over budget, worst margin -0.195 ns at pattern_en[0]

A placement region over the middle of the row (top_2_2) was ignored by the placer, so the
global placement hook now moves the six registers there, to (949 to 1018, 990 to 998) um, before
detailed placement. In top_2_3 the port budget check passes in both modes at ss, tt and ff:

========= ====== ==== ======= ======= ================= ======= =======
group     dir    side budget  seen    worst at          corner  margin
========= ====== ==== ======= ======= ================= ======= =======
hits      input  max  5.7     5.525   ``u_seg2``        ss      +0.175
hits      input  min  -0.15   -0.090  ``u_seg4``        ss      +0.060
segments  output max  7.35    6.166   ``u_seg2``        ss      +1.184
segments  output min  0.1     0.509   ``u_seg4``        ff      +0.409
control   input  max  2.2     1.978   ``u_seg4``        ss      +0.222
control   input  min  0.15    0.255   ``u_seg2``        ff      +0.105
========= ====== ==== ======= ======= ================= ======= =======

Flat timing of top_2_3 gives +1.586 ns setup and +0.080 ns hold in function mode (+3.405 and
+0.178 ns at tt), and +10.548 and +0.080 ns in shift mode. Insertion is 5.180 to 5.556 ns at ss
and skew 0.358, 0.180 and 0.136 ns at ss, tt and ff. Global routing ends with 1 gcell edge over
the capacity that the layer adjustments leave, with free tracks, and the routed ECO leaves
no DRC marker. Scan shift through 72 chains, reset and insertion pass.

What is left: the hit pins' minimum, at +0.060 ns, has the least margin of any budget. The
top's worst hold, +0.080 ns at ff, is the control port's ``access_addr`` on ``ctl_clk``.
