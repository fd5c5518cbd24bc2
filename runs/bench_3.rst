Two-station test of release 1.1
===============================

Release 1.1 gives field D5 of the pT address shift 5 in place of 4 (specification, Changes).
Run ``bench_3`` checked the 1.1 testbench and model against the 1.1 RTL and against the
synthesized top netlists of both releases. The testbench and model are the copies in
``build/release_1_1/src``, read through ``designs/oshakati_tf_1_1.json`` and
``designs/seg_finder_1_1.json``. The RTL is that of ``release_1`` with the one-line change in
``pt_assign``. The model changes in the same line. The top's sign-off configuration was copied
with its design pointed at the 1.1 JSON and ``files.synth`` at the netlist under test, and
``files.def`` left at the 1.0 routed top, since no 1.1 layout exists yet.

The new run ``+test=twostation`` sends 786 tracks of two stations, one per crossing, through
every pair of classes 5 and 6. Each pair takes phi differences of both signs at 0, 1 and every
multiple of 16 units plus and minus one, as far apart as straightness pattern 3 lets its stations
be. That takes stations 1 and 4 to 543 units, past the saturation points of both releases (240
and 480 units), and stations 2 and 3 to 159. The bench writes each pT word of classes 5 and 6
with the low byte of its own address, so the pT byte of a track names the address read. The
testbench checks every track word against the model and the model's pT address against the
field rule. A second muon with no zone makes a track take segment 1 of its station in 380 of
the 1,572 station matches.

============================== ============ ================ ================ ================
run (``signoff --only``)       RTL 1.1      1.0 synthesized  1.1 synthesized  1.0 routed
============================== ============ ================ ================ ================
``twostation``                 pass         fail             pass             fail
``workload``, ``sweep``,       pass         fail             pass             fail
``classes``, ``config``
the other six runs             pass         pass             pass             pass
============================== ============ ================ ================ ================

The gate-level runs fail from all four starts. On the 1.0 netlist, the first difference of the
two-station test is a track with d = 16 units, which reads word 0x281 in place of 0x280::

  ERROR two-station tracks 0 to 59: 98 mismatching cycles, first at edge 4678 (cycle 35):
    trk_first 1 valid 001 data 00000000000000004ef70c81, expected trk_first 1 valid 001
    data 00000000000000004ef70c80
  BENCH FAIL: 14 errors in test twostation

Every one of its 14 scenarios differs from the model. The four older runs fail on the 1.0 netlist too,
because their random and limit tracks include two-station tracks more than 16 units apart, for
example ``classes: 14 mismatching cycles, first at edge 3546``. Those four also failed when the
1.1 RTL ran against the 1.0 model before the model was changed. The final netlist of both
configurations was written from the 1.0 routed top, so its column shows 1.0 again.
``make LEVEL=oshakati_tf twostation-check`` repeats the two-station test in the simulator on the
synthesized netlists of both releases, with the partition as RTL, and passes only when the test
passes on 1.1 and fails on 1.0 with the two-station message (12 s a netlist)::

  ERROR two-station tracks 0 to 59: 110 mismatching cycles, first at edge 4678 (cycle 35): ...
  BENCH PASS
  BENCH FAIL: 14 errors in test twostation
  TWOSTATION CHECK PASS: the test passes on the 1.1 netlist and fails on the 1.0 netlist

Given the 1.1 netlist in place of the 1.0 one, it printed ``TWOSTATION CHECK FAIL``. The
simulator counts 110 mismatching cycles in the first scenario where Verilator counted 98, since
it runs from X rather than from a random start.

============================== ================ ================
figure                         seg_finder       oshakati_tf
============================== ================ ================
bench, RTL                     11 of 11 pass    11 of 11 pass
bench runs together            10.0 s           10.6 s
coverage, lines / branches     100% / 100%      100% / 98.7%
verdict                        SIGNOFF PARTIAL, 3 passed (the other checks not run)
============================== ================ ================

The bench takes 10.6 s at the top against 7.0 s in ``bench_2``, of which the new run takes
2.8 s, on a machine shared with other jobs. The top's branch figure is that of ``bench_2``. Its
three uncovered branches are the scan bypass of the two reset synchronizers and one arm of the
control port, none of them in pT assignment.

Mutants were not run. Neither were equivalence and the rest of sign-off. The 1.1 routed top
does not exist, so no gate-level run covered it in this run. In the top's gate-level runs the partitions
are simulated from RTL, as the top's configuration gives no model for them.
