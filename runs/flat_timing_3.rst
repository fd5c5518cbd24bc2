Flat timing with sign-off's extraction
======================================

Run ``flat_timing_3`` times the 1.0 and 1.1 tops flat across both levels, with the parasitics of
both levels now extracted as sign-off extracts them. The layouts are those of
``release_1_repeat`` (1.0) and ``release_1_1`` (1.1), and the partition is that of both runs.
Every figure below comes from the project's flat timing check at four threads, which times the
slow corner with max RC and the fast corner with min RC::

  make LEVEL=oshakati_tf TOP_VARIANT=base NUM_CORES=4 flat-timing
  make LEVEL=oshakati_tf TOP_VARIANT=release_1_1 NUM_CORES=4 flat-timing

The "router" columns come from the same command on the check as it stood before the change
(commit ``a91282f``), with ``CHECKS`` set to a folder of its own, so that both extractions ran
on the same layouts.

Cause
-----

The check took its parasitics from the router's own extractor. The top was extracted in the
check's folder, and the partition's routed views, which are extracted the same way, stood in for
the partition. ``timing_agreement_1`` had shown that this extractor gives single nets other loads
than sign-off's from the same kit rules. On 1.1 the worst flat setup path, from
``u_zone_path.crossing_phi[73]`` through the release patch to ``u_zone_path.u_pt_assign.d5[35]``,
read 0.217 ns worse than with sign-off's extraction::

  router:    10.260 ns from the launch clock pin to D,  1.211 ns slack
  sign-off:  10.034 ns on the same cells,               1.450 ns slack
             (worst branch through the carry's SUM,     1.428 ns slack)

The router's extraction gave most nets of the path 1 or 2 fF more (the carry out of ``_31357_``
26 fF against 24 fF, the inverter ``_31360_`` 23 fF against 21 fF), which the path's twenty or so
small cells add up. Its clock arrivals at both flops were about 70 ps earlier, which nearly cancels.

Fix
---

The ``check-parasitics`` step now extracts each level with ``scripts/extract_parasitics.tcl``. The
script loads the layout and calls the extraction of ``flow/common/signoff_timing.tcl``, which
writes a DEF of the layout and extracts it with OpenROAD's extractor, the kit's max, nominal and
min rules and the via resistance of the kit's Magic technology file. The ss, tt and ff files
become the check's slow, typ and fast parasitics. The partition's routed views are no longer
read. A level is extracted again when its layout or either script is newer than its files.
A whole check of one top, with its netlists, extraction and both modes, takes about 90 s at
four threads, against 26 s before.

The three files of each top and of the partition equal, line for line, those that sign-off
wrote for the same layouts in ``release_1_repeat`` and ``release_1_1``. Only the date in the
header differs.

Results
-------

Worst slack of the whole block, setup / hold in ns. The new figures lie within 1 ps of sign-off's
for the same layouts (``release_1_repeat``: +1.447 / +0.321 at ss, +4.218 / +0.052 at ff;
``release_1_1``: +1.427 / +0.321 and +4.218 / +0.052), and every worst path is the one that
sign-off reports.

====== ====== ================= ================= ================= ================= ================= =================
mode   corner 1.0 router        1.0 sign-off      1.1 router        1.1 sign-off      1.2 router        1.2 sign-off
              extraction        extraction        extraction        extraction        extraction        extraction
====== ====== ================= ================= ================= ================= ================= =================
func   slow   +1.422 / +0.418   +1.446 / +0.321   +1.211 / +0.417   +1.428 / +0.321   +1.211 / +0.416   +1.428 / +0.321
func   fast   +4.237 / +0.095   +4.218 / +0.052   +4.237 / +0.095   +4.218 / +0.052   +4.238 / +0.095   +4.218 / +0.052
shift  slow   +9.632 / +0.384   +9.616 / +0.321   +9.633 / +0.383   +9.617 / +0.321   +9.631 / +0.383   +9.616 / +0.321
shift  fast   +11.701 / +0.095  +11.649 / +0.052  +11.701 / +0.095  +11.649 / +0.052  +11.701 / +0.095  +11.648 / +0.052
====== ====== ================= ================= ================= ================= ================= =================

The router's extraction read hold 43 ps better than sign-off's on every release, and setup at
ss up to 0.217 ns worse. The 1.2 sign-off column comes from the own checks of run
``release_1_2`` (commit ``13fa1ce``); the 1.2 router column from the check of commit
``a91282f`` run on the same 1.2 layout, with the top's routed views and the partition's as its
parasitics. Sign-off itself read the 1.2 top +1.427 / +0.052 ns.

Every worst path lies in the top. With sign-off's extraction they are:

============== ================================================ =================================================
figure         1.0                                              1.1
============== ================================================ =================================================
func setup ss  ``u_coord_ram4.u_sram/dout0[12]`` to             ``u_zone_path.crossing_phi[73]`` to
               ``u_ctl_regs.access_rdata[12]``                  ``u_zone_path.u_pt_assign.d5[35]``
func setup ff  ``u_coord_ram3.u_sram/dout0[18]`` to             as 1.0
               ``u_ctl_regs.access_rdata[18]``
shift setup ss ``u_ctl_regs.access_rdata[5]`` to                as 1.0
               ``u_ctl_port.ctl_rdata[5]``
shift setup ff ``u_ctl_port.access_addr[4]`` to                 as 1.0
               ``u_ctl_regs.request_addr[4]``
hold, all      ``u_zone_path.u_zone_match.item_lower[37]`` to   as 1.0
               ``item_lower[34]/SCD``
============== ================================================ =================================================

With the router's extraction the worst func setup at ss of 1.0 was ``u_zone_path.crossing_phi[86]``
to ``u_zone_path.u_pt_assign.d3[22]``, and the worst hold at ff of both releases was
``u_zone_path.u_zone_merge.slot_zone[0]`` to ``u_zone_path.u_pt_assign.track_zone[0]``.

Port budgets
------------

The budgets of ``flat_timing_2`` were held to the new figures. "Seen" is the time at the
partition's edge at the worst instance, counted from its mean clock arrival. The groups of the
function mode are shown, and scan and chains in shift mode. The figures are those of 1.1, and
1.0 differs by 1 ps at most.

========= ====== ====== ========================== ========================== ================
group     dir    side   seen, router extraction    seen, sign-off extraction  budget (ns)
========= ====== ====== ========================== ========================== ================
hits      input  max    5.732 (u_seg4)             5.762 (u_seg4)             6.05
hits      input  min    -0.029 (u_seg4)            -0.037 (u_seg2)            -0.1
segments  output max    6.869 (u_seg4)             6.917 (u_seg4)             6.95
segments  output min    0.157 (u_seg2)             0.270 (u_seg1)             0.1
control   input  max    2.027 (u_seg4)             1.985 (u_seg4)             2.35
control   input  min    0.117 (u_seg3)             0.102 (u_seg3)             -0.05
scan      input  min    0.074 (u_seg4)             0.083 (u_seg4)             -0.05
chains    output min    0.132 (u_seg1)             0.129 (u_seg1)             0.05
========= ====== ====== ========================== ========================== ================

Every group of every instance still meets its budget. The segment outputs of ``u_seg4`` keep
0.033 ns of the 0.3 ns margin (0.081 ns before), and the hits 0.288 ns. The flat setup slack out
of ``u_seg4`` is +3.233 ns (+3.378 ns before), because the partition drives its segments from
registers. Derived again by the rule of ``flat_timing_2``, the new figures would raise the hits'
maximum to 6.10 ns and the segments' to 7.25 ns; the old figures already gave 7.20 ns for the
segments. The one rebudget of the project was made in ``flat_timing_2``, and no budget is
exceeded, so the budgets stay as they are and the partition was not rebuilt.

Clock
-----

The clock insertion check reads the same parasitics (``make LEVEL=oshakati_tf clock-check``). With
sign-off's extraction, insertion at ss is 4.882 to 5.359 ns on 1.0 and 4.882 to 5.361 ns on 1.1,
and skew at ss, tt and ff is 0.454 (0.456 on 1.1), 0.235 and 0.156 ns. With the router's
extraction, ``release_1`` and ``release_1_1`` had read 4.854 to 5.278 ns (5.279 ns on 1.1) and
0.404, 0.199 and 0.129 ns. Both stay within the specification's 6.0 ns and 0.7 ns.

Planted fault
-------------

``make LEVEL=oshakati_tf flat-timing-test`` delays the clock of
``u_zone_path.u_track_out.trk_first`` by four delay cells. With the new parasitics the check
fails on it as it should::

  Mode func, corner slow: worst setup 0.272 ns, worst hold -2.365 ns
  Mode func, corner fast: worst setup 3.844 ns, worst hold -1.032 ns
  FLAT TIMING FAIL
  PASS: FLAT TIMING failed on a flop clocked late

The same test on 1.1 and on the partition (``make LEVEL=seg_finder flat-timing-test``) failed
likewise. With a missing rules file the extraction session failed and the check stopped. With no
1.2 layout, ``TOP_VARIANT=release_1_2`` fails with "no layout". With the 1.1 layout put in its
place in a scratch build folder, that variant ran through and gave the 1.1 figures.

Not checked
-----------

The partition timed alone (``make LEVEL=seg_finder flat-timing``) reads setup and hold at ss
and hold at ff within 1 ps of its sign-off, but setup at ff +4.491 ns
(``u_hit_stretch.older_image[239]`` to ``scan_out[3]``) where sign-off's worst is +4.554 ns. The parasitics are the same files, so that difference lies in the timing session,
which times both corners at once. It was not pursued. The routed views of each level, the
partition's ECO stage and ``make timing`` still extract with the router. Paths through the SRAMs
rest on their typical-only view and are estimates in every column.
