Runs old_rtl_bench_2_3, top_23_keys to top_23_rank and release_2_3_record: release 2.3
======================================================================================

Release 2.3 changes the top's RTL only (specification, Straightness patterns and Sent tracks;
design review, F5 to F7). The partition's RTL, layout and views are those of 2.2, byte for byte.
The top was built again from synthesis with the flow of 2.2, 8 threads. The first two runs
built RTL that was not committed; commit ``17e2b9c`` holds that of the third.

old_rtl_bench_2_3: the new cases on the 2.2 RTL
-----------------------------------------------

The bench with the new model and cases, run by sign-off's bench check on the RTL of 2.2, fails
the cases of F5 to F7 with the faults' own symptoms (``test=cases``)::

  ERROR scenario does not show what it should: muon at a zone boundary, stations 2 and 3 first: the block sends the muon once, in crossing n+2 (sends 0)
  ERROR scenario does not show what it should: muon at a zone boundary, sent from zone 2: the block sends the muon once, in crossing n (sends 2)
  ERROR scenario does not show what it should: muon left out by full slots: the block sends M in crossing n+2 and each muon once (sends 3)

The case of a fresh muon beside the copies of a sent one fails there too, and the case that the
rules leave (a new muon whose candidate takes two spent stations) passes, as it should. Workload,
sweep, config and markers fail against the new model only where the validity rule changed. On
the 2.3 RTL every run of the bench passes, and so does the partition's bench.

top_23_keys: continuity by key, stopped at scan stitching
----------------------------------------------------------

The first RTL compared each old segment's key with the keys of the previous crossing in the
coordinate stage and carried the 16 match bits through the two delay-line entries to the pT
stage, and ranked fresh candidates by a second flag. Synthesis gave 39,604 cells, and the scan
stitch stopped::

  Scan stitch: 4484 flops on clk in 11 chains of up to 408
  Error: Scan stitch: 408 flops in a chain on clk, more than 400

The top's 11 ``clk`` chains are fixed by the scan ports, so at most 4,400 flops fit. Release 2.2
had 4,210.

top_23_bins: continuity by phi bin, rank of 2.2
-----------------------------------------------

The match register at edge 16 still holds the previous crossing's phi bins when the next
crossing arrives, so the comparison moved there and uses the phi bin. Only the new flags and the
match bits are carried, 57 flops in all (4,267 on ``clk``, 38,654 cells). Sign-off's timing passed
with +1.291 ns of setup at ss and +0.088 ns of hold, and the port budgets passed. The bench then
showed that a fresh candidate, whose two old stations no sent track took, still ranked with the
stretched copies of a sent muon by T, which removed it in the merge, so it was never sent.

top_23_rank: fresh candidates ranked between new keys and copies
----------------------------------------------------------------

The rank gains the fresh flag F, 122 more flops in the items, the group lists and the merge
(4,389 on ``clk``, chains of up to 399, 39,216 cells). Validity keeps the track's own new
segment, so the slot stage adds nothing.

=========== ===================================== ============ =========== ============= =======
run         change                                setup (ss)   hold        least budget  flops
=========== ===================================== ============ =========== ============= =======
top_2_3     release 2.2                           +1.586 ns    +0.080 ns   +0.060 ns     4,210
top_23_bins sent segments by phi bin, rank of 2.2 +1.291 ns    +0.088 ns   +0.071 ns     4,267
top_23_rank fresh flag in the rank                +1.421 ns    +0.088 ns   +0.059 ns     4,389
=========== ===================================== ============ =========== ============= =======

Setup and hold of top_23_bins are sign-off's, those of top_23_rank the flat timing across both
levels. The worst setup path of both runs is the segment match of the merge, from
``u_zone_select.best_key`` to ``u_zone_merge.held_choice``, which did not change. Global routing
of top_23_rank ends with 54 gcell edges over the capacity that the layer adjustments leave, each
with free tracks, and detailed routing with no DRC marker. Scan shift through 72 chains, reset,
insertion (skew 0.348 ns at ss) and the port budgets in both modes pass.

release_2_3_record: the recorded sign-off
-----------------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 NUM_CORES=8`` at commit ``2bcd3cb`` (57
minutes) signed off the partition and failed the top on its mutant check alone::

  SIGNOFF PASS seg_finder: 29 passed; not applicable: frozen, macros, levels, faults, record
  FAIL  mutants      1 of 2 items passed, 1898 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
          note: survivor 23 (all): rtl/top/zone_match.sv:106: u_zone_path.u_zone_match.g_zone[1].new_span[1589] stuck at 0
          note: survivor 29 (all): rtl/top/zone_match.sv:108: u_zone_path.u_zone_match.g_zone[1].new_span[375] stuck at 0
  SIGNOFF FAIL oshakati_tf (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, faults, record
  MAKE SIGNOFF FAIL: oshakati_tf-signoff

Since 2.3 a window bit of the new image sets only the key's E and F, which rank the candidate,
and no longer its validity; the bench's zone window sweep checks each bit through validity, so
it lets both mutants pass. Every other check of the top passed, with +1.420 ns of setup at ss,
+0.088 ns of hold in function mode and +0.058 ns in shift mode (``scan_in[71]`` into the control
port), 95.521 mW with the partitions and SRAMs, a static drop of 0.221%, coverage of 100% of lines
and 98.5% of branches, and no DRC marker. The partition's mutant check caught 28 of 30 and 16 of
20 with the new bench. The own checks passed on both layouts (scan shift through 15 and 72
chains, reset, insertion, flat timing in both modes, port budgets in both modes) and the views
were built.

mut23: the zone window sweep checks the rank
--------------------------------------------

Each crossing of the zone window sweep now holds an old candidate of three stations in zone 3
(U = T = 14). A case whose new station is seen ranks ahead of it, and one whose window bit is
lost falls behind it, so the slot order shows every bit. Station 2 has cases of its own, pinned
by station 1 or 4. Sign-off's bench, coverage and mutant checks on commit ``81a7a20``
(``signoff run signoff/oshakati_tf.toml -j 8 --only bench,coverage,mutants``, 20 minutes)::

  PASS  bench        16 of 16 items passed, 342 s
  PASS  coverage     3 of 3 items passed, 376 s
  PASS  mutants      2 of 2 items passed, 1185 s
          all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
          control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)

Mutants 23 and 29 are caught. The survivors are 1, 18 and 19, and 98 and 107 in control, as in
2.2. A run with ``--only`` is no sign-off: a whole sign-off of the top with this bench, and the
release run from a clean clone, were not made.

signoff_top_2_3: the top signed off
-----------------------------------

One whole ``signoff run signoff/oshakati_tf.toml -j 11`` at commit ``427a486``, on the layout of
``release_2_3_record``, with the bench of ``81a7a20`` (25 minutes)::

  PASS  mutants      2 of 2 items passed, 1488 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS oshakati_tf: 31 passed; not applicable: frozen, rebuilt, faults

With the partition's SIGNOFF PASS in ``release_2_3_record`` both levels of 2.3 are signed off in
this tree. No release run from a clean clone, with the release bars, was made.
