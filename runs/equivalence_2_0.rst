Run equivalence_2_0: release 2.0 against release 1.2 where registers correspond
==============================================================================

The equivalence checker compared the 2.0 RTL with the 1.2 RTL (``rtl/`` at commit 96c0d13, which
equals the sources that the 1.x build tree writes) while the 2.0 RTL was being written, on the
working trees of commit 8773121. Each job took a reference of the golden side from synthesis's
own reader (its reference writer, with every slow library of the level) and a synthesized or placed
netlist of the other, held ``scan_en`` at 0, listed the level's clocks (``clk``, and ``ctl_clk``
at the top), and paired registers by name. The checker cannot prove two designs equal when their
registers do not pair one to one, so each level was taken in steps, each step changing one kind
of thing. ``make release-equivalence`` repeats these jobs from committed sources, and its test
shows the checker failing a proved step on a planted difference (run
``equivalence_2_0_repeat``).

Partition
---------

=========================================== ================================ ==========================
step                                        compared                         result
=========================================== ================================ ==========================
1.2 against 1.2                             the reader on the same sources   exit 0
clock gates (R3)                            1.2 against 1.2 with the gates   differs only at
                                                                             ``u_ghost_cancel.select_pair``,
                                                                             ``u_seg_select`` middle and
                                                                             final candidates (764 points),
                                                                             the registers now held
                                                                             between reads
pattern match and the other combinational   the gated RTL against the same   exit 0
rewrites (R5)                               with the rewrites
hit history reset                           the last step against 2.0        not proved: the history
                                                                             images no longer reset, two
                                                                             flags mask them instead, so
                                                                             those registers and the
                                                                             stretched image differ
                                                                             after a reset
=========================================== ================================ ==========================

For the last step the partition was run in lockstep against the 1.2 partition on random traffic
with resets (``tests/seg_lockstep_tb.sv``): four seeds of 1,000,000 cycles, 400,000 crossings and
about 1,000 resets each, no output differing. Planted differences in that lockstep (a tie-break,
a gate, a flag) were each found.

Top
---

=========================================== ================================ ==========================
step                                        compared                         result
=========================================== ================================ ==========================
zone_match rank and zone_merge key distance 1.2 with the 2.0 ``zone_image``  exit 0, registers paired
(R5)                                        against 2.0 without the new
                                            gates
``zone_image`` upper bank                   1.2 ``zone_image`` against 2.0,  exit 0, sequential: equal at
                                            registers free, two-cycle reset  its ports on every cycle
                                                                             after reset
clock gates (R3)                            2.0 with the new gates held      375 points differ, all in
                                            open against 2.0                 the gated groups
                                                                             (``u_pt_assign`` sign and
                                                                             d5 to d3, 180;
                                                                             ``u_zone_merge`` alive and
                                                                             slot registers, 195); the
                                                                             ``coord_lut`` and
                                                                             ``ctl_regs`` gates show none
whole top, 1.2 against 2.0                  registers paired                 stops: the removed
                                                                             ``upper_image`` and the new
                                                                             gates have no partner
whole top, 1.2 against 2.0                  sequential, at the ports         undecided after 22 minutes
=========================================== ================================ ==========================

Not proved
----------

- At no level was the whole of 2.0 proved equal to 1.2 in one job. The steps above cover each
  change, and the registers that they leave unpaired or differing are those that the changes
  intend: registers that now hold between reads, the upper bank of ``zone_image`` and the hit
  history of the partition.
- Equality at the ports of the whole block rests on the release lockstep (``make
  release-lockstep``: three seeds of 300,000 cycles with the workload, register traffic, table
  reloads, TRACKS_OFF changes and every reset kind, no output differing) and on the locked bench
  at RTL and gate level in sign-off.
