Routed timing of the flow against sign-off
==========================================

Run ``timing_agreement_1`` times the routed top of release 1.0 (``release_1``, the layout of
``top_signoff_3``) three ways: with the flow's own routed check, with the sign-off command
(``signoff run signoff/oshakati_tf.toml --only slack -j 4``), and with the new sign-off timing
script of the flow. The flow's ECO stage had read hold at ff 43 ps better and setup at ss 25 ps
worse than sign-off on the same layout::

  ECO before: setup 1.422 ns at slow, hold 0.095 ns at fast, 0 slew, 0 load, 0 fanout, 0 antenna, 0 DRC
  PASS  slack        45 of 45 items passed, 125 s
  figures: period_ns=12.475 setup_slack_ns=1.4468 hold_slack_ns=0.051954

Sign-off's worst hold path at ff, the scan hop from
``u_zone_path.u_zone_match.item_lower[37]`` to ``item_lower[34]/SCD``, read +0.052 ns there and
+0.105 ns in the flow, whose worst was another path at +0.095 ns. The capture clock reached ``item_lower[34]`` 61 ps later in sign-off
(1.957 ns against 1.896 ns), and the launch clock 10 ps later, so sign-off saw 51 ps more skew
between ``clkbuf_leaf_54`` and ``clkbuf_leaf_22``.

Cause
-----

The difference lies in the parasitics alone. The flow extracted with the place-and-route tool's
own extractor, and sign-off extracts with OpenROAD's on a DEF of the layout. Both read the kit's
max, nominal and min rules, but they give single nets quite different loads. On the clock
branches of that hop, the flow's extraction had 8 to 17% less capacitance on ten of the eleven
trunk and branch nets and 17 to 18% more on the two leaf nets:

================================== ============ ================
net at ff                          flow (fF)    sign-off (fF)
================================== ============ ================
``clknet_2_2_0_clock_trunk7131``   88.5         106.1
``clknet_4_2_0_clock_trunk7131``   113.6        133.1
``clknet_9_5__f_clock_trunk7131``  71.1         80.2
``clknet_leaf_22_clock_trunk7131`` 39.3         33.2
``clknet_leaf_54_clock_trunk7131`` 28.7         24.6
================================== ============ ================

The other suspects were each ruled out by timing the same database with one setting changed:

- With sign-off's own SPEF files, the flow's session (both corners at once, scan_en and scan_mode
  free) gave setup and hold at ss and ff within 1 ps of sign-off's. Corner mixing has no effect on this top,
  which has no generated clock.
- The SCD hops are timed in function mode by both. The timer does not make the SCD checks
  depend on scan_en, so holding it at 0 removes none of them. The function constraints with
  their case analysis gave the same worst figures as the flow's free scan_en, to 0.1 ps.
- Uncertainty, the 5% and 10% derates and CRPR come from the same SDC and the same timer in
  both (0.050 ns of uncertainty and 80 ps of CRPR credit on the hop in each).
- The flow's run-time copy of the SRAM view differs from the kit's only in the three
  ``max_transition`` values, so no delay or check changes. The partition views are the same
  files in both.
- Giving the flow's extractor the kit's via resistances, which the technology LEF lacks, moved
  hold at ff by 1 ps only.

Fix
---

``flow/common/signoff_timing.tcl`` writes a DEF of the current database and extracts it with
OpenROAD's extractor at ss, tt and ff, with the kit's rules of each corner and the via
resistance from the kit's Magic technology file. It then times every mode SDC at every corner
in a session of its own, one corner's Liberty and parasitics and one mode's constraints in each,
with the parasitics read again after the constraints. ``signoff_timing::worst MODE CORNER SIDE``
returns a figure, ``signoff_timing::worst_of_all SIDE`` the worst over all of them,
``signoff_timing::report_table`` prints them, and ``signoff_timing::read_parasitics`` loads the ss
and ff parasitics into the calling session's slow and fast corners so that a repair works on
the same wires. The top's ECO stage now uses it for its before and after figures, and the
Makefile reruns that stage when the script changes. Extraction and the six timing sessions take
75 s at four threads.

Results
-------

Worst slack in ns. "Flow before" is the flow's own extraction timed one mode and corner a
session (the ECO stage itself reported only func setup at ss and hold at ff).

====== ====== ================= ================= ================= ===============
mode   corner flow before       sign-off          flow after        after - sign-off
              setup / hold      setup / hold      setup / hold      setup / hold
====== ====== ================= ================= ================= ===============
func   ss     +1.422 / +0.418   +1.447 / +0.321   +1.446 / +0.321   -0.7 / -0.0 ps
func   tt     +3.364 / +0.190   +3.332 / +0.125   +3.333 / +0.126   +0.6 / +0.3 ps
func   ff     +4.237 / +0.095   +4.218 / +0.052   +4.218 / +0.052   +0.0 / -0.1 ps
shift  ss     +9.633 / +0.418   +9.616 / +0.321   +9.616 / +0.321   -0.0 / -0.0 ps
shift  tt     +11.160 / +0.190  +11.119 / +0.125  +11.119 / +0.126  -0.1 / +0.3 ps
shift  ff     +11.701 / +0.095  +11.649 / +0.052  +11.649 / +0.052  -0.0 / -0.1 ps
====== ====== ================= ================= ================= ===============

The ECO stage, run on a copy of the routed database in a scratch folder, now reports::

  ECO before: setup 1.446 ns, hold 0.052 ns over every mode and corner, 0 slew, 0 load, 0 fanout, 0 antenna, 0 DRC
  ECO: nothing to repair

With 0.30 ns of hold uncertainty planted on ``clk`` in a scratch copy of the function
constraints, the script read function hold at ff as -0.198 ns and left shift mode at +0.052 ns.
With a missing rules file the extraction session failed and the script stopped with its log.

Not checked
-----------

The repair branch of the ECO stage was not run with the new script. The flat timing check, the
partition's ECO stage, ``make timing`` and the partition's SPEF views still extract with the
place-and-route tool, so the flat figures of ``flat_timing_2`` (+1.422 ns, +0.095 ns) carry the
same error, and the partition's figures were not compared with its sign-off here. Paths through
the SRAMs rest on their typical-only view and are estimates in every column.
