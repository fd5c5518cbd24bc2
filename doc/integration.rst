Integration notes
=================

This note is for you if you place Oshakati-TF in the chip. The block is one
hard macro, ``oshakati_tf``, built in sky130hd with signals on met1 to met5.
It holds four copies of the station partition ``seg_finder`` and seven SRAMs.
The behaviour at the ports is in the interface description
(:doc:`interface`), and the floorplan and clock plan in the physical plan
(:doc:`physical_plan`). Figures below come from the whole sign-off runs and
the flat checks named in ``runs/``, and the README names the commit.

Releases
--------

============ ======================= ================ =========================================
release      commit                  run              change
============ ======================= ================ =========================================
1.0          ``b21121c``, built at   ``release_1``    first release
             ``954cfed``
1.1          ``cb3dc68``             ``release_1_1``  pT field D5 at shift 5 (see pT tables
                                                      below), by ECO of the routed 1.0 top,
                                                      with spare gates
1.2          ``13fa1ce``             ``release_1_2``  TRACKS_OFF and REVISION (see Table
                                                      reload below), by a metal-only ECO of
                                                      the 1.1 top on its spare gates
2.0          ``d769085``             ``release_2_0``  new base layers of both levels with the
                                                      function of 1.2, fewer cells and less
                                                      power; new outlines and pin places
2.1          ``f9b5e59``             ``release_2_1``  the top's layout again from its clock
                                                      tree on, honouring the partition's port
                                                      budgets in all four places; shift-mode
                                                      budgets of 25 ns
2.2          ``e27c863``             ``release_2_2``  new flags and merge of shared segments
                                                      (see Tracks below); new layouts of both
                                                      levels, smaller outlines; views with the
                                                      levels' OCV in their checks
2.3          ``75d2509``             none             not released: tracks valid by the
                                                      segments that sent tracks took; new
                                                      layout of the top; partition of 2.2
2.4          ``162dfc7``             ``release_2_4``  valid candidates first, one track for a
                                                      muon at a zone boundary in one crossing
                                                      or two (see Tracks below); new layout of
                                                      the top; partition of 2.2
2.5          see the README          see the README   a bending muon at a zone boundary sent
                                                      once, in one crossing or two (see Tracks
                                                      below); new layout of the top; partition
                                                      of 2.2
============ ======================= ================ =========================================

Release 1.1 keeps the 1.0 outline, pins, pin order, clock tree and the place of every 1.0
cell, which sign-off's frozen check holds. Its views replace those of 1.0 one for one, and
only the timing and power figures of the pT logic move. Release 1.2 keeps every cell of
1.1, fill included, and every layer below mcon; only mcon and the metal and via layers up
to met4 change. Its views replace those of 1.1 one for one.

Release 2.0 is a new layout of both levels from the sources in ``rtl/``. It keeps every port,
register, reset value and cycle of latency of 1.2, and the pin order of every edge, but not the
outline or the pin places: both levels are smaller, so the views of 2.0 do not replace those of
1.2 one for one, and the chip's floorplan must take the new footprint and ``clk`` position
below. The changes of 1.1 and 1.2 are folded into ``rtl/``, ``model/`` and ``tb/``, which hold
2.0's RTL and 1.2's model and bench. Releases 1.0, 1.1 and 1.2 themselves are
built by their own tree, commit ``7c993f2``: ``make signoff-1.2``, ``make signoff-1.1`` and
``make signoff-1.0`` export it into ``build/release_1x/tree`` and rebuild and sign off that
release as released, with its views in that tree's ``build/``. These targets need a full
clone of the repository, since a shallow clone lacks the commit.

Release 2.1 keeps the partition of 2.0 byte for byte (layout, LEF, GDS and timing views) and the
top's outline, pins, floorplan, synthesis and placement. Its top has a new clock tree, built from
clock buffers and inverters, and new repair and hold cells, so the top's GDS, netlist, Liberty
and SPEF replace those of 2.0. Its LEF keeps the same pins and obstructions, and only the antenna
figures of its pins change. The
partition's hand-off SDC of 2.1 gives 25 ns each way in shift mode where 2.0 gave 20 ns, and
every function-mode budget is unchanged. Release 2.0 itself is built from its own commit by
``make signoff-2.0``, which exports ``d769085`` into ``build/release_2_0/tree`` and runs that
tree's ``make signoff`` (``make release-2-0-layouts`` builds its layouts alone); it also needs a
full clone.

Release 2.2 changes the track finding of both levels (a new flag per held key, new candidates
ranked first, candidates that share a segment merged) and builds both levels again from
synthesis. It keeps every port, register, reset value and cycle of latency of 2.1, and the pin
order of every edge. Both outlines shrink with the partition's
smaller netlist (Outline and pins below), so the chip's floorplan must take the new footprint and
``clk`` position, and every view of 2.2 replaces that of 2.1. The Liberty views of both levels now
keep each level's on-chip variation in their checks, so at the same layout they read tighter
than those of 2.1, by 0.05 to 0.10 ns at ff and 0.15 to 0.25 ns at ss on the partition's inputs.

Releases 2.3 to 2.5 change the top's track finding alone (Tracks below) and build the top again
from synthesis. The partition is that of 2.2 byte for byte: its layout, LEF, GDS, netlist and
timing views. The top keeps the outline, pins, floorplan and every port, register, reset value
and cycle of latency of 2.2, so its LEF keeps the same pins and obstructions, while its GDS,
netlist, Liberty and SPEF replace those of the release before.

Views
-----

``make signoff-1.2`` builds the hand-off views of both levels of 1.2 from a clean
checkout, the partition's into ``build/release_1x/tree/build/seg_finder/abstract/`` and the
top's into ``build/release_1x/tree/build/oshakati_tf/abstract_release_1_2/``. At the project's
own root, ``make signoff`` and ``make views`` build the views of the layouts that the
committed sources give (release 2.5) into ``build/seg_finder/abstract/``
and ``build/oshakati_tf/abstract/``.

=============================== ============================================
file                            content
=============================== ============================================
``LEVEL.gds``                   layout, the top's with the four partitions
                                and the seven SRAMs merged; pins on
                                datatypes 16 and 20
``LEVEL.lef``                   abstract with pins and obstructions
``LEVEL_slow.lib``, ``_typ``,   timing models at ss_100C_1v60,
``_fast``                       tt_025C_1v80 and ff_n40C_1v95, each written
                                in a session of its own corner
``LEVEL.v``                     routed netlist
``LEVEL_slow.spef``, ``_typ``,  parasitics extracted with the kit's max, nominal
``_fast``                       and min rules
``LEVEL_func.sdc``,             constraints of each mode as plain SDC with
``LEVEL_shift.sdc``             numbers, written by the timer behind the built
                                tree; they source no file
=============================== ============================================

The Liberty views carry no driving cell on the clock port, so their arcs start
at the clock pin. Each corner's view is written with only that corner's cells
loaded, because with several corners loaded the fast view would take the slow
clock-to-output and hide hold misses at the top. The partition's views are the
ones that the top was built and signed off with.

Each Liberty view is written with the derates of the level's own sign-off in
force. Its checks (setup, hold, pulse width and minimum period) therefore keep
the on-chip variation of the level's internal clock tree and data paths, which
your timer's derate does not scale, while its clock-to-output and
combinational arcs stay nominal for your derate to scale. Do not derate the
views' checks again in your constraints (``set_timing_derate -cell_check``).

Outline and pins
----------------

The block is 1,979.84 x 2,488.80 um in release 2.2 (2,040.56 x 2,521.44 um in 2.0 and 2.1,
2,092.08 x 2,551.36 um in 1.0 to 1.2).
Each partition is 474.72 x 946.56 um (489.90 x 976.48 um in 2.0 and 2.1), with its ``clk`` pin
at the middle of its north edge, x = 237.59 um. Pins sit on the die edge.

======== ===================================================================
edge     pins
======== ===================================================================
south    ``hit_s1_*`` to ``hit_s4_*`` (1,540 pins, each under the
         partition pin that it feeds, on that pin's layer); ``clk`` on
         met2 at x = 990.15 um (1,020.51 um in 2.0 and 2.1)
north    ``trk_data``, ``trk_valid`` and ``trk_first``, each track slot over
         its pT table
west     ``ctl_*``, ``ctl_clk``, ``ctl_rst_n``, ``rst_n``, ``scan_en``,
         ``scan_mode`` and the top's own ``scan_in`` over the coordinate
         tables; the partitions' chain ports of ``u_seg1`` and ``u_seg2``
         in the channel over the partitions, near y = 1,017 to 1,040 um
east     the top's own ``scan_out`` over the coordinate tables; the chain
         ports of ``u_seg3`` and ``u_seg4`` in the channel over the
         partitions
======== ===================================================================

The exact positions are in the LEF.

Clock
-----

``clk`` enters on the south edge. Insertion from the ``clk`` pin to every
flip-flop and SRAM clock pin, the partitions' included, was measured on the
routed layouts of both levels, flat, with the constraints' driver on the pin.
The target and its window are the specification's, proposed to chip
integration. The chip's clock spine feeds the serializer blocks beside this one,
which are built to the same insertion, so you must check that their insertion
lies in this window.

=================================== ============= ============ ============
figure                              ss_100C_1v60  tt_025C_1v80 ff_n40C_1v95
=================================== ============= ============ ============
target, mean arrival, proposed      5.0 ns
window, proposed                    4.6 to 5.4 ns
insertion, late, all clock pins     5.180 to      2.828 to     1.882 to
                                    5.556 ns      3.017 ns     2.025 ns
arrival midway early and late       4.934 to      2.693 to     1.792 to
                                    5.291 ns      2.873 ns     1.928 ns
skew across the block               0.358 ns      0.180 ns     0.136 ns
=================================== ============= ============ ============

The specification caps insertion at 6.0 ns and skew at 0.7 ns. Skew is read
between arrivals midway between early and late, so that the 5% derate does not
count as skew. The port budgets below count from the mean clock arrival at the
registers, which sign-off reads as 5.165 ns at ss for the 2.2 top (5.03 ns in 2.1). The figures
are those of release 2.2 from the flat check on its layouts (run ``release_2_2``). The top's
tree is built from clock buffers and inverters of sizes 2 to 16, so its edges keep their duty
cycle for the SRAMs' half-cycle reads.

``ctl_clk`` is asynchronous to ``clk`` and feeds only the control port's
``ctl_clk`` side. ``clk`` and ``ctl_clk`` are both 50 ns in shift mode.

Port budgets
------------

=================== ============ ======== ======== =================================
ports               direction    max      min      counted from
=================== ============ ======== ======== =================================
``hit_s*``          input        5.0 ns   0.0 ns   mean ``clk`` arrival
``trk_*``           output       6.2 ns   0.0 ns   mean ``clk`` arrival
``ctl_*``           input and    22.0 ns  0.0 ns   mean ``ctl_clk`` arrival
                    output
``rst_n``           input        12.475   none     one ``clk`` period, no hold check
                                 ns
``ctl_rst_n``       input        50.0 ns  none     one ``ctl_clk`` period, no hold
                                                   check
``scan_*``          both, shift  20.0 ns  0.0 ns   mean arrival of the chain's clock
=================== ============ ======== ======== =================================

Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and outputs load 20 fF in the
constraints. The partition's own budgets are in the physical plan, each counted from that
instance's mean clock arrival. The top honours each of them at every port of all four
instances, in both modes and at ss, tt and ff, with a margin of +0.060 ns or more (run
``release_2_2``). The partition's shift-mode budgets are 25 ns each way from 2.1 on, so a shift
path from one of the block's scan ports to a partition is timed by the block's own 20 ns at the
port and the partition's 25 ns at its pin.

Power
-----

The supplies are ``VDD`` and ``VSS``. Their pins are the top's met5 straps
(5 um wide, 60 um pitch for each net), where they meet the west and east
edges: 168 pin shapes for each net. Feed the block there. Inside, the met5
straps join the partitions' met4 straps and the SRAMs' met4 rings.

The static drop limit of 3% per rail is shared between the levels: 1% for the
partition, 2% for the top. The partition's drop was measured with it fed only
where the top's met5 straps cross its met4 pins (128 ``VDD`` and 144 ``VSS``
points, alike in all four places).

========== ============================= =========================== ==========
rail       partition                     top                         sum
========== ============================= =========================== ==========
VDD        0.024%                         0.221%                      0.245%
VSS        0.030%                         0.204%                      0.234%
========== ============================= =========================== ==========

The figures are those of release 2.2 (run ``release_2_2_record``). The worst drop of the top is
3.98 mV, by the pT table ``u_pt_ram1``, and that of the partition is by its south edge.

Each SRAM is taken at 6 mW, one read a cycle.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ctl_rst_n`` the control port's
``ctl_clk`` side. Both are asynchronous and active low. ``rst_n`` is
synchronized to ``clk`` on assertion and on release, so the ``clk`` domain is
reset only while ``clk`` runs. ``ctl_rst_n`` clears its side at once, and only
its release is synchronized. Hold ``rst_n`` low for at least 8 ``clk`` cycles
and 3 ``ctl_clk`` cycles, and ``ctl_rst_n`` for at least 4 ``ctl_clk`` cycles
and 16 ``clk`` cycles. The control port takes no request while either side is
in reset. The tracks read 0 from the third ``clk`` edge after ``rst_n`` falls,
and the first station marker is taken at the fourth edge after it rises. The
interface description gives what an access does around each reset.

Scan
----

``scan_mode`` at 1 selects test mode, and ``scan_en`` at 1 shifts. The block
has 72 chains of at most 400 flip-flops: 15 in each partition (ports 0 to 59,
station 1 first), 11 on the top's ``clk`` (ports 60 to 70) and one on
``ctl_clk`` (port 71). No chain crosses a partition edge or a clock. The
constraints time shift mode at 50 ns on both clocks.

pT tables
---------

Release 1.1 changes the meaning of the pT table words of classes 5 and 6,
which give the pT of tracks with two stations. Their difference field now
steps once per phi bin (32 units) and saturates at 480 units, where release
1.0 stepped every 16 units and saturated at 240. Your table software must
regenerate words 0x280 to 0x37F of each of the three pT tables for the new
field, as the interface description gives under pT table words, and load them
through the control port at these addresses:

======== ====================
pT table port addresses
======== ====================
0        0x2280 to 0x237F
1        0x2680 to 0x277F
2        0x2A80 to 0x2B7F
======== ====================

Words of classes 0 to 4 and the coordinate tables are unchanged, and you load
them as for release 1.0. A table set made for 1.0 still loads, but gives
wrong pT to two-station tracks. Words of pair number 3, and magnitudes above
a pair's largest one (specification, pT assignment), are never read.

A write that meets a trigger read of the same word is held, so each track
reads a whole old or a whole new word (interface description, Requests that
meet). The reload takes one access per word, and tracks sent while it runs
can read old words at some addresses and new ones at others. On releases 1.0
and 1.1, discard the tracks of that time, or reload while the trigger is not
in use. From release 1.2 the block withholds them for you, as described
below.

Table reload
------------

From release 1.2, ``CONTROL`` bit 8 (``TRACKS_OFF``) sends every track load
empty while it is 1. ``trk_first`` still marks each load. Reload a table as
follows:

1. Read ``INFO``. ``REVISION`` (bits 11:8) must be 1 or more, or the part
   has no ``TRACKS_OFF``.
2. Read ``CONTROL``, and write it back with bit 8 set.
3. Write the table words.
4. Read ``CONTROL``, and write it back with bit 8 clear.

Once the write of step 2 is acknowledged, no track load sends tracks, and once
that of step 4 is acknowledged, every load does. The specification
(Configuration changes) states what the loads of the accesses themselves send.

Write ``CONTROL`` only by read-modify-write while bit 8 is set. Every write of
the register sets all its fields, so a recovery from a dead reference station
written as a whole word with bit 8 at 0 would send the tracks of the
half-loaded tables.

A reset of the ``clk`` domain alone (``rst_n``) clears bit 8, and tracks from
the half-loaded tables are then sent from the first crossing after the reset,
while the reload on the ``ctl_clk`` side goes on. If ``rst_n`` can be asserted
without ``ctl_rst_n`` in your system, set bit 8 again after every such reset
and check that it reads back as 1, and discard the tracks sent between the
reset and that write. A reset of the ``ctl_clk`` domain alone (``ctl_rst_n``)
leaves bit 8 as it is. Bit 8
resets to 0, so table software written for release 1.1 gets tracks from 1.2 as
before.

``REVISION`` reads 0 on both release 1.0 and release 1.1, so a part that
reads 0 cannot be told apart by register. The two differ in the pT table words
of classes 5 and 6 (see pT tables above), so your software must learn from
the system which of the two it talks to. On such a part, bit 8 of ``CONTROL``
has no effect and reads 0.

Release 2.0 is a new set of base layers with exactly the function of 1.2, so it reads
``REVISION`` 1 as 1.2 does, and software cannot tell the two apart by register. That is
intended: no register, reset value, port or cycle of latency differs between them, so your
software needs no change. A lockstep simulation of the two at every port, register reads
included, shows no difference (``make release-lockstep``).

Release 2.1 reads ``REVISION`` 1 as well, and cannot be told from 2.0 by register either: its RTL
is that of 2.0, and only the top's clock tree and repair cells differ. The equivalence checker
proves the routed top of 2.1 equal to that of 2.0 with every register paired (``make
release-2-1-equivalence``), so no register, reset value, port or cycle of latency differs.

Releases 2.2 to 2.5 read ``REVISION`` 1 as well, and cannot be told from 2.1 or from each other
by register. No register, reset value, port or cycle of latency differs, but the tracks do (Tracks
below).

Tracks
------

The top sends a muon once, in the first crossing in which one of its candidates is valid and
finds a slot, whether its stations arrive in one crossing or over two (specification, Best three
and merge, Segment match and Sent tracks). Valid candidates take the slots first, so a slot is
sent invalid only when fewer than three valid candidates remain in the merge. Two candidates of
neighbouring zones whose segments fit each other under the widest enabled straightness pattern
are sent as one track, as one zone would take them, and a candidate whose segments all fit a muon
sent in the previous crossing, in any zone, carries that muon on and sends nothing. The
specification lists the cases that these rules leave, under Sent tracks.

One fault is open in release 2.5: a zone chooses its best three candidates before it knows which
are valid, so where a zone holds more than three candidates a muon can be left out behind three
that are sent invalid, and it is never sent (design review, F13).

Releases 1.0 to 2.4 send some muons twice and lose others (design review, F1 to F12). If your
system counted on repeated tracks, for example by taking a track only when it came twice, it
must take every valid track at once. A slot that holds no valid track is sent as 0, as in every
release.

SRAM figures
------------

The kit's SRAMs have a typical view only. Every figure of a path through an
SRAM, and the SRAMs' share of power and drop, is an estimate. Their cells take
a derate of 10% each way in place of 5%. The address and mask pins are held to
0.15 ns of transition by the flow, where the kit's view states 0.04 ns, the
end of its tables, and sign-off holds them to the constraints' limit of 1.5 ns.

What was run
------------

Both levels were built to GDS from a clean checkout with ``make signoff``,
which ran the sign-off command on each level, the own checks (scan shift
through every chain, four-state reset, clock insertion and skew at three
corners, flat timing across both levels in both modes) and built these views.
The views themselves were not read back by another team's tools. No silicon
exists, and no metal density fill is drawn at either level.
