Runs old_rtl_bench_2_4, top_24, release_2_4_record and mut24: release 2.4
=========================================================================

Release 2.4 changes the top's RTL only (specification, Best three and merge and Sent tracks;
design review, F8 to F10). The partition's RTL, layout and views are those of 2.2, byte for
byte. The top was built again from synthesis with the flow of 2.3, 8 threads.

old_rtl_bench_2_4: the new cases on the 2.3 RTL
-----------------------------------------------

The bench of 2.4 (model and cases at commit ``91e6a2f``), built in the simulator on the RTL of 2.3,
fails every new case that the faults touch, with their own symptoms (``test=cases``)::

  ERROR muon at a zone boundary in one crossing: ... the block sends one track, zone 1 with stations 1 and 3 (sends 2)
  ERROR later stations in the next zone: ... the block sends the muon once, in crossing n (sends 2)
  ERROR muon at a zone boundary over two crossings: ... the block sends no second track in crossing n+1
  ERROR valid muon behind three invalid slots: ... the block sends M as a valid track in crossing n+1
  ERROR fit to a sent muon of zone 0 from zone 1: the block does not send B (sends 2)
  ERROR valid muon behind two invalid candidates of its zone: the block sends M in slot 0 of crossing n+1 (valid 100)

The guards (new muons beside and far from a sent one, a new muon with one spent station, and the
fit from zone 2, which is not a neighbour of zone 0) pass on 2.3, as they should. The workload,
sweep, classes, config and merge-order runs mismatch the new model only where the rules changed.
Three existing checks were moved to keep testing what they test under the new rules: the late
stations of the collide case lie three bins further from station 2, the two-station tracks repeat
their zone and region every five crossings, and the merge-order sweep draws four tables of 200
crossings and finds each candidate's place by U. It reaches 35 of 36 slot and place pairs, and the
28 that it requires. On the RTL of 2.4 every run of the bench passes, in the simulator and in
Verilator.

top_24: the top of 2.4
----------------------

The merge needs the validity of all twelve candidates before it orders them, and validity needs
the segments that the previous crossing sent, which the pT stage of that crossing decides at edge
20, the edge 18 of the next crossing at one image every two cycles. The spent bits are therefore
found at edge 17, from the previous crossing's slot register, crossing register and pT stage,
which still hold that crossing, and registered with the crossing at edge 18. The merge then finds
validity from registered bits alone, beside the shared-segment test, and its slot order grows by
one compare. The window test of neighbouring zones needs the segments that the zone 2 and 3
candidates match, which the segment match finds in the same cycle, so only its 27 pair bits are
registered at edge 18 and the removal moves to the slot stage.

The pT stage's sent register is gone, since the slot and crossing registers still hold the
previous crossing when the next one reads it, and D4 and D3 of the pT address follow from D5, so
60 difference flops go. The top's ``clk`` chains hold 4,358 flops (2.3: 4,389), the longest 397.

Synthesis gives 46,015 cells (2.3: 39,205). The worst setup path at synthesis runs from
``u_zone_select.best_key`` through the segment match into the merge's new pair bits.

=========== ===================================== ============ =========== ============= =======
run         change                                setup (ss)   hold        least budget  flops
=========== ===================================== ============ =========== ============= =======
top_23_rank release 2.3                           +1.421 ns    +0.088 ns   +0.059 ns     4,389
top_24      release 2.4                           +1.178 ns    +0.085 ns   +0.049 ns     4,358
=========== ===================================== ============ =========== ============= =======

Setup and hold of top_24 are the flow's final report; the least budget is the port budget check.
Global routing ends with 154 gcell edges over the capacity that the layer adjustments leave
(2.3: 54), each with free tracks, and detailed routing with no violation. Scan shift through 72
chains, reset, insertion (5.150 to 5.456 ns at ss, skew 0.291 ns) and flat timing in both modes
pass. Sign-off's layout checks on this layout (``--only`` all but function, power and ir, run
``top24_layout``, 22 minutes) passed 20 checks, DRC and LVS included.

release_2_4_record: the recorded sign-off
-----------------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 NUM_CORES=8`` at commit ``c3c77fb`` (58
minutes) signed off the partition and failed the top on its mutant check alone::

  SIGNOFF PASS seg_finder: 29 passed; not applicable: frozen, macros, levels, faults, record
  FAIL  mutants      1 of 2 items passed, 1981 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
          note: survivor 23 (all): rtl/top/zone_match.sv:106: u_zone_path.u_zone_match.g_zone[1].new_span[1589] stuck at 0
          note: survivor 24 (all): rtl/top/zone_merge.sv:81: u_zone_path.u_zone_merge.bounded[182] inverted
  SIGNOFF FAIL oshakati_tf (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, faults, record

Mutant 23 is the window bit of the new image that 2.3's zone window sweep caught through the slot
order: since 2.4 a valid candidate goes first whatever its U, and the sweep's competitor in zone 3
is not valid, so a lost E and F no longer moves the case. Mutant 24 inverts one bit of the merge's
distance to the third candidate of zone 0, which matters only under straightness patterns 1 and
2, while the merge-order sweep draws straight muons. Survivors 1, 18 and 19, and 98 and 107 in
control, are those of 2.3. The partition's mutant check caught 27 of 30 and 16 of 20 (survivors
8, 12 and 19, and 90, 93, 96 and 109).

Every other check of the top passed, with +1.178 ns of setup at ss, on the segment match of
zones 0 and 1, +0.085 ns of hold, 95.583 mW with the partitions and SRAMs on the workload, a
static drop of 0.221%, coverage of 100% of lines and 98.5% of branches, and no DRC marker. The own
checks passed on both layouts: scan shift through 15 and 72 chains, reset, insertion (5.150 to
5.456 ns at ss, skew 0.291 ns), flat timing in both modes (+1.178 / +0.084 ns in function mode,
+10.537 / +0.084 ns in shift mode) and the port budgets in both modes, the least margin +0.049 ns
on the hits' minimum of ``u_seg2``. The views were built.

=================== ============ =========== ============= ======== =========== ========
run                 setup (ss)   hold        least budget  power    top mutants cells
=================== ============ =========== ============= ======== =========== ========
release_2_3_record  +1.420 ns    +0.058 ns   +0.059 ns     95.521   25 of 30    39,205
release_2_4_record  +1.178 ns    +0.084 ns   +0.049 ns     95.583   25 of 30    46,004
=================== ============ =========== ============= ======== =========== ========

mut24: the two survivors caught by hand
---------------------------------------

The zone window sweep now holds a valid competitor, a new muon of stations 1 and 4 under
straightness pattern 3 (U = 40), in a zone that is no neighbour of the cases. A case that sees its
new window bit (E = F = 1, U of 40 or more, lower zone) ranks ahead of it and one that loses the
bit (U of 15 or less) behind it, and both are valid, so the slot order shows the bit again. The
competitor alternates between two places that do not fit each other, so that the spent rule never
takes it. The sweep runs with its cases in zones 0 and 1 against zone 3, and in zones 2 and 3
against zone 0. A new sweep of the window rule (commit ``c74c929``) draws bent muons under all four
patterns at each boundary of neighbouring zones, in every place of the best three, with segments
of other muons in the same stations, and checks every crossing against the model::

  zone windows 0 and 1: 1920 of 1920 cases ahead of the competitor in zone 3, 1920 due
  window rule 0 and 1: 288 cases decided at the window edge, 288 as drawn, 6 of 6 places, 0 not drawn

Both survivors of ``release_2_4_record`` were planted by hand in copies of the RTL, and the bench
of commit ``c74c929``, built in Verilator, fails on each (``test=cases``)::

  mutant 23: ERROR sweep of windows in zones 0 and 1: 4 mismatching cycles, first at edge 23399 (cycle 1451)
  mutant 24: ERROR sweep of the window rule, zones 0 and 1: 6 mismatching cycles, first at edge 31128 (cycle 1317)

On the unchanged RTL every run of the bench passes. Sign-off's bench, coverage and mutant checks
on commit ``c74c929`` (``signoff run signoff/oshakati_tf.toml -j 8 --only bench,coverage,mutants``,
run ``mut24``) then passed::

  PASS  mutants      2 of 2 items passed
          all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
          control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)

The survivors are 1, 18 and 19, and 98 and 107 in control, as in 2.3. Coverage is 100% of lines
and 98.5% of branches. A run with ``--only`` is no sign-off; the release run below is.
