Release 1.1 ECO of the routed top
=================================

Run ``release_eco_1`` is the ECO stage of release 1.1 (``make LEVEL=oshakati_tf release-eco
release-final``) on the routed 1.0 top, which ``make`` rebuilt from committed files with the
figures of ``release_1`` (sign-off timing of the stage before the patch: setup +1.446 ns, hold
+0.052 ns, against +1.447 and +0.052 in ``release_1``). The figures below are those of the stage
inside the release run ``release_1_1`` (commit ``cb3dc68``, eight threads), which equal those of
the stage's first run at ``d0ba389``.

The change
----------

Field D5 of the pT address, the two-station difference of classes 5 and 6, takes shift 5 in place
of 4 (specification, Changes). The RTL patch changes one line of ``pt_assign``.

The equivalence checker compared the synthesized netlists of both releases with registers paired
by name, and found exactly the 96 registers ``u_zone_path.u_pt_assign.d5[0]`` to ``d5[95]`` with
other logic at their data inputs. The patch script then took the logic of these inputs from the
1.1 netlist, reading from the layout every net whose values over random inputs (nine blocks of
1,024 patterns with more and fewer ones) equal a layout net's, or its complement through a new
inverter. The subtractors of the station pairs were found in the layout, so only the new scaling
and saturation logic is new.

==================================================== =========
patch                                                cells
==================================================== =========
whole fan-in cones of the 96 registers, 1.1 netlist  1,022
patch after reading the nets the layout holds         359
1.0 cells that nothing read afterwards, swept         224
spare gates                                           460
repair buffers on the patch                           1
==================================================== =========

A first try matched on 2,048 even patterns alone. It gave 348 cells, and sign-off's equiv then
failed 8 of the 96 registers (``d5[11]``, ``d5[18]`` and six more): nets that differ only where
many inputs agree had looked equal. With the biased blocks the patch grew by 11 cells and equiv
passed. The script also stops on a list of differences cut short, as the checker writes it by
default (16 of 96); ``make LEVEL=oshakati_tf netlist-patch-test`` shows that.

Patch size
----------

Sign-off's ``frozen`` check against the 1.0 routed top (``signoff run
signoff/oshakati_tf_1_1.toml --only frozen``), with placement, clock tree, pins, pin order and
outline kept:

============== =======
figure         value
============== =======
cells_added    820
cells_removed  224
cells_resized  0
cells_moved    0
nets_rerouted  1,389
============== =======

The stage itself rerouted 911 nets, those of new, swept and moved pins. Sign-off counts 1,389,
because the detailed router also moves wires of neighbouring nets to make way. ``except`` lists
the 224 swept cells and the 60 spare flip-flops, which the clock tree check counts as added sinks
although their clocks are tied low.

Timing, before and after
------------------------

Worst slack in ns at the top, from the stage's sign-off timing procedure, which agrees with
sign-off within 1 ps (``timing_agreement_1``):

======= ============== ================= =================
mode    corner         1.0 setup / hold  1.1 setup / hold
======= ============== ================= =================
func    ss_100C_1v60   +1.446 / +0.321   +1.428 / +0.321
func    tt_025C_1v80   +3.333 / +0.126   +3.333 / +0.126
func    ff_n40C_1v95   +4.218 / +0.052   +4.218 / +0.052
shift   ss_100C_1v60   +9.616 / +0.321   +9.617 / +0.321
shift   tt_025C_1v80   +11.119 / +0.126  +11.119 / +0.126
shift   ff_n40C_1v95   +11.649 / +0.052  +11.649 / +0.052
======= ============== ================= =================

Flat across both levels, from the project's flat timing check (``make LEVEL=oshakati_tf
[TOP_VARIANT=release_1_1] checks``), which extracts with the router's own rules reader:

======= ======== ================= =================
mode    corner   1.0 setup / hold  1.1 setup / hold
======= ======== ================= =================
func    slow     +1.422 / +0.418   +1.211 / +0.417
func    fast     +4.237 / +0.095   +4.237 / +0.095
shift   slow     +9.632 / +0.384   +9.633 / +0.383
shift   fast     +11.701 / +0.095  +11.701 / +0.095
======= ======== ================= =================

The worst flat setup path of 1.1 runs from ``u_zone_path.crossing_phi[73]`` through the patch to
``d5[35]``. Sign-off's own extraction reads that path 0.22 ns better, so the two extractors differ
more on the patch's nets than elsewhere. The scan shift through all 72 chains, the four-state
reset check and the clock insertion check passed on the 1.1 layout; insertion and skew are those
of 1.0 (skew 0.404 ns at ss).

Routing rounds
--------------

The touched nets were routed globally before the repair and again after it. The routes left 7 and
then 12 gcell edges one track over the adjusted capacity, every one with free tracks, where the
base flow stops on any edge over capacity. The stage does not apply that stop, since the routes
of the base held in memory already read 22 tracks over. The one detailed route went from 759 violations to 0 in six iterations. It found
one antenna violation and mended it with a jumper, so no repair_antennas round was needed.
Afterwards the check found 0 antenna violations and 0 DRC markers.

Time
----

In the release run the ECO stage took 179 s at eight threads. The patch, its placement, the
repairs and the routes took 7 s of it; the rest went on three passes of the sign-off timing
procedure (three extractions and six timing sessions each, 51 to 62 s a pass). The synthesis of
the 1.1 RTL took 12 s, the netlist comparison 2 s and the final step, which merges the GDS, 80 s.
In the same run the whole 1.0 top took 91 s from synthesis to GDS. The ECO is thus not faster
than a new build on this machine, but a new build would place, clock and route the whole top
anew, and the closure of release 1.0 would have to be won again.

Not done
--------

The patch reads layout nets by simulation; only sign-off's equiv proves the result. The
legalizer moved 43 new cells over more than 12 rows, up to 46 um (a spare buffer of the track
output), where no free site was nearer. The global route's overflow stop of the base flow is not
applied in the stage.
