Runs old_rtl_bench_2_5, top_25, top25_layout, mut25 and release_2_5_record: release 2.5
========================================================================================

Release 2.5 changes the top's RTL only (specification, Best three and merge and Sent tracks;
design review, F11 to F13). The partition's RTL, layout and views are those of 2.2, byte for
byte: its routed DEF, built again on an empty ``build/``, hashes to ``b3e461f7...`` as in 2.2 and
2.4. The top was built again from synthesis with the flow of 2.4, 6 threads.

old_rtl_bench_2_5: the new cases on the 2.4 RTL
-----------------------------------------------

The bench of commit ``2aa0bf3``, built in Verilator on the RTL of 2.4 (``162dfc7``), fails the new
cases with the faults' own symptoms (``test=cases``)::

  ERROR scenario does not show what it should: bending muon at a zone boundary in one crossing: the block sends one track, zone 1 with stations 1 and 2 (sends 2)
  ERROR scenario does not show what it should: bending muon at a zone boundary over two crossings: the block sends no second track in crossing n+1
  ERROR scenario does not show what it should: bending muon at a zone boundary over two crossings: the block sends the muon once, in crossing n (sends 2)
  ERROR sweep of the fit rule, zones 0 and 1: 32 mismatching cycles, first at edge 29928 (cycle 57): trk_first 1 valid 011 ..., expected trk_first 1 valid 001 ...

The fit sweeps of the other two zone pairs and the four merge-order sweeps mismatch the new model
as well. The one-zone variants of the bending muon, the two guards (a second muon beside a sent one
at a zone boundary, two muons at a zone boundary in one crossing) and every other case pass on
2.4, as they should. ``test=misses`` fails on 2.4 and on 2.5 alike::

  ERROR scenario does not show what it should: valid muon left out of a zone's best three: the block sends M as a valid track in crossing n+1 (valid 000)
  ERROR scenario does not show what it should: valid muon left out of a zone's best three: the block sends each muon once (sends 3)

Four existing checks were moved to what the new rules need. The collide case gives its track of
crossing n+1 a new segment of station 3 three bins from the track of n's own, since every other
candidate that takes station 2's copy now carries the muon of n on. The far muon beside a sent one
lies at bin 43, one bin beyond the fit of station 2 to the sent station 3 under pattern 3. The new
muon beside the stations of a sent one takes two spent copies and carries that muon on, and the
boundary muons over two crossings carry theirs on in place of spending both new segments. The
window-rule sweep of 2.4 became a sweep of the fit limit of each station against station 2. On the
RTL of 2.5 every sign-off run of the bench passes (run ``bench_2_5``: 16 of 16 items, the runs
31 s in all).

top_25: the top of 2.5
----------------------

The merge compares the crossing's eight segments pairwise once, under the widest pattern that the
crossing's ``STRAIGHT_EN`` copy enables, which travels with the segments through the delay line
(2 bits an entry). The 27 pair bits of neighbouring zones are then an AND over the matched
segments of both candidates, registered at edge 18 as before. The carry rule needs the previous
crossing's slots, which the slot register still holds in the merge cycle, so the edge-17 stage
registers one fit bit for each segment and each slot that holds a sent muon (24 flops), and the
merge ANDs those of each candidate's taken segments. Valid and carried bits go into the slot
register, so the pT stage no longer finds validity again, and the slot pattern register is gone.

Synthesis gives 46,504 cells by sign-off's count (2.4: 46,004) and 4,456 registers. The top's ``clk`` chains hold
4,364 flops (2.4: 4,358), the longest 397.

=========== ===================================== ============ =========== ============= =======
run         change                                setup (ss)   hold        least budget  flops
=========== ===================================== ============ =========== ============= =======
top_24      release 2.4                           +1.178 ns    +0.085 ns   +0.049 ns     4,358
top_25      release 2.5                           +1.402 ns    +0.084 ns   +0.025 ns     4,364
=========== ===================================== ============ =========== ============= =======

Setup and hold of top_25 are the own flat timing check; the least budget is the port budget check,
on the hits' minimum at ``u_seg1/hit_data[0]``, ss. The worst setup path now runs from
``u_zone_select.best_key`` into the merge's pair bits ``neighbour[18]``. Global routing ends with
199 gcell edges over the capacity that the layer adjustments leave (2.4: 154), each with free
tracks, and detailed routing with no violation. Scan shift through 72 chains, reset, insertion
(5.268 to 5.564 ns at ss, skew 0.282 ns) and flat timing in both modes pass (``make
LEVEL=oshakati_tf checks``, 3 minutes).

top25_layout: sign-off's layout checks
--------------------------------------

``signoff run signoff/oshakati_tf.toml -j 8 --only`` all but function, power and ir (32 minutes)
passed 20 checks, DRC included. LVS and levels failed only because the partition had not been
signed off on this machine yet, and goals because the bench did not run::

  ERROR lvs          12 of 13 items passed, 961 s
          error inside/seg_finder: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
  FAIL  levels       0 of 1 items passed, 0 s
          fail seg_finder: no run of its own has judged this GDS; see 'signoff help levels'
  figures: synth_cells=46504 ... setup_slack_ns=1.4044 hold_slack_ns=0.083671 timed_endpoints=22318 exceptions=22 excepted_endpoints=3808

mut25: the top's mutants on the bench of ``ff45d1d``
---------------------------------------------------

``signoff run signoff/oshakati_tf.toml -j 8 --only bench,coverage,mutants`` (38 minutes) passed
all three: coverage 100% of lines and 98.5% of branches, mutants 28 of 30 and 18 of 20. Survivors
1 and 18, and 98 and 107 in control, all of the 2.3 and 2.4 draws; 19 is now caught::

  note: survivor 1 (all): rtl/seg_finder/pattern_match.sv:120: '~rst_n' stuck at 1, in the logic of u_seg3.u_pattern_match.u_gate_held.enable
  note: survivor 18 (all): rtl/top/oshakati_tf.sv:192: captured_straight_en[0] inverted (Yosys's $dff, pin Q, bit 0 of 4)

release_2_5_record: the recorded sign-off
-----------------------------------------

The cases of the bench that test each rule under each widest pattern (patterns 0 and 1, 0 to 2,
and all enabled) were added in ``b5e2492``, from the specification alone, and merged before the
top's bench ran in this run. With only patterns 0 and 1 enabled, the bending muon's parts do not
fit (stations 1 and 4 lie 5 bins apart against a limit of 4), so it is sent twice, and with
patterns up to 2 or 3 it is sent once, as the rules say. A third case shows that the segments of
a slot that only carries a muon on are sent, so their copies are spent in the next crossing.
With the model's widest pattern held at 3, or with only valid slots' segments sent, these cases
fail; that model was a throw-away copy and was not committed.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 NUM_CORES=8`` on the tree of ``e883063``
(104 minutes, beside other runs) signed off both levels and renewed ``runs/signoff.csv``::

  SIGNOFF PASS seg_finder: 29 passed; not applicable: frozen, macros, levels, faults, record
  PASS  mutants      2 of 2 items passed, 3262 s
  SIGNOFF PASS oshakati_tf: 30 passed; not applicable: frozen, rebuilt, faults, record
  MAKE SIGNOFF PASS: both levels signed off, own checks passed, views built

========================= ============= =============
figure                    2.4           2.5
========================= ============= =============
top setup at ss           +1.178 ns     +1.404 ns
top hold                  +0.085 ns     +0.084 ns
top power                 95.583 mW     95.484 mW
top mutants, all/control  90% / 90%     93.3% / 90%
partition power           5.479 mW      5.481 mW
========================= ============= =============

The partition's figures are those of 2.2 and 2.4 but its power, which moved by 0.03%. Mean clock
arrival at the top's port registers is 5.125 ns at ss and the static drop 0.222% (3.99 mV).
``make bench-misses`` on this run's bench fails as listed::

  BENCH FAIL: 2 errors in test misses
  BENCH MISSES FAIL: misses still fail

release_2_5: the release run, unfinished
----------------------------------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 NUM_CORES=8`` on a clean clone of
``d91fbcc`` beside the lock, with an empty ``build/``, rebuilt both levels: the routed DEFs equal
those of ``release_2_5_record`` byte for byte (top ``7acaf292...``, partition ``b3e461f7...``).
The partition was signed off with the release bars::

  SIGNOFF PASS seg_finder: 30 passed; not applicable: frozen, macros, levels, faults

The top had passed 22 checks (lock, design, size, structure, grid, antenna, placement, crossings,
parasitics, electrical, slack, corners, equiv, lvs, clocks, exceptions, constrained, sdc, rtl,
drc, routing, macros and bench) when the session ended the run, after about 100 minutes, with
coverage, mutants, gatesim, power, ir, goals and record, the own checks and the views not run.
It must be run again.
