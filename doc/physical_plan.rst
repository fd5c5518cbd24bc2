Physical plan
=============

Oshakati-TF is built in sky130hd from two levels. The station partition
``seg_finder`` is hardened once and placed four times, as ``u_seg1`` to
``u_seg4`` for stations 1 to 4 from west to east, under the top level
``oshakati_tf``, which holds the zone logic, the control port and seven SRAMs.
The function is in the specification (:doc:`specification`).

At three bend patterns the partition synthesizes to about 22,500 cells and the
top's own logic to about 32,000, against the 18,000 and 17,000 first planned.
Nothing is cut or added to reach a size, and the outline below is fixed from
these netlists.

Floorplan
---------

The partition is sized from its scan-mapped netlist. At the first synthesis
(run ``seg_place_1``) its cells covered 208,436 um2, the scan swap added
31,630 um2 and the taps about 8,300 um2, or about 248,400 um2 in all. At the
specification's 50% starting utilization that needs 496,800 um2 of core,
which as a 1:2 rectangle is 498.64 x 998.24 um once snapped to the site grid.
The placed partition starts at 49.9%.

======================== =============================================
edge of the partition    pins
======================== =============================================
south                    ``hit_data`` (384) and ``hit_first``, 1.3 um apart
north                    segments, settings, reset, scan and ``clk`` in
                         the centre
======================== =============================================

The top is sized from the partition's LEF. Four partitions of 502.78 um with
three 20.24 um channels and the core margins give 2,092 um of width. The
height holds the partitions (1,003.68 um), the channel of cell rows above
them, two coordinate tables of 397.5 um with 60 um between them, and the pT
tables of 446.46 um along the north edge, for 2,551 um in all.

======================== =============================================
edge of the top          pins
======================== =============================================
south                    1,540 hit pins under their partitions; ``clk``
                         in the channel between ``u_seg2`` and ``u_seg3``
north                    ``trk_data``, ``trk_valid``, ``trk_first``
west                     control port, ``ctl_clk``, resets, ``scan_en``,
                         ``scan_mode`` and the top's 12 ``scan_in`` over
                         the coordinate column; chain ports 0 to 29 of
                         ``u_seg1`` and ``u_seg2`` in the channel over the
                         partitions
east                     the top's 12 ``scan_out`` over the coordinate
                         column; chain ports 30 to 59 of ``u_seg3`` and
                         ``u_seg4`` in the channel over the partitions
======================== =============================================

Each partition's chain ports lie on the nearer side edge, because with every
output on the east edge the western partitions' chains crossed the whole die in
the channel over the partitions and overflowed global routing there.

The coordinate tables stand in two columns over the outer partitions. Port 1
read data leaves a table's top edge and its address pins lie on three edges,
so the two tables of a column face each other (the lower one R0, the upper one
MX, mirrored in the east column) with their capture banks in the gap. The pT
tables stand R0 along the north edge, so their read data meets the track
registers beside the ``trk_`` pins.

Below the pT row a strip of 20 um has no cell rows, and global placement holds
the 80 um below it to 50% density. The write ports of the pT tables face south,
their shared read address runs east and west under the row, and the control
read-back gathers the write-port data of all seven tables under the west pT
table. Packed up to the halo, that area overflowed global routing on met3.
Global routing also takes the horizontal layers out of the gcells over the
partitions, because the row of gcells that holds a partition's north pins is
almost all partition and its one free met5 track drew nets along the edge.
Global routing ends with no gcell edge over capacity at both levels before
detailed routing starts, or the flow stops.

Pipeline
--------

Edges are counted from the one that captures the first half of a crossing's
hits. The tracks of that crossing stand at the ports after edge 22, which is
the limit of the trigger budget (eleven crossings).

==== ================================================ =====================
edge partition (``seg_finder``)                       unit
==== ================================================ =====================
0    hit register, layers 1 to 3; settings copied     ``hit_capture``
1    hit register, layers 4 to 6                      ``hit_capture``
2    stretched image of three crossings               ``hit_stretch``
3    counts and best pattern, keys 0 to 63 (held)     ``pattern_match``
4    counts and best pattern, keys 64 to 127          ``pattern_match``
5    ghost cancellation, new flag, selection rank     ``ghost_cancel``
6    best two, first tree levels                      ``seg_select``
7    best two, last tree levels                       ``seg_select``
8    segment output register                          ``seg_select``
==== ================================================ =====================

==== ================================================ =====================
edge top (``oshakati_tf``)                            unit
==== ================================================ =====================
9    segments of all stations captured; table         ``coord_lut``
     address of segment 0
10   coordinate read of segment 0 (address of 1)      SRAM
11   segment 0 captured in bank 0; read of segment 1  ``coord_lut``
12   segment 1 captured in bank 1                     ``coord_lut``
13   four zone images (zones 0 and 1 in the bank      ``zone_image``
     that the match reads); delay-line entry
14   straightness patterns and ranks, zones 0 and 1   ``zone_match``
15   straightness patterns and ranks, zones 2 and 3;  ``zone_match``,
     runs of equal rank resolved, zones 0 and 1       ``zone_select``
16   best three in groups of 16 keys                  ``zone_select``
17   best three of zones 0 and 1 (held); segment      ``zone_select``,
     match of their candidates                        ``zone_merge``
18   best three of zones 2 and 3 and their segment    ``zone_merge``
     match; rank compares across zones
19   duplicates removed, slot order; phi differences  ``zone_merge``,
                                                      ``pt_assign``
20   pT address and read enable, track fields         ``pt_assign``
21   pT read                                          SRAM
22   track output register                            ``track_out``
==== ================================================ =====================

The segment match was moved from edge 20 into the merge stage, because at edge
20 it made the stage too long. The converted segments of a crossing travel
beside the zone pipeline in a delay line of two entries and a match register.

SRAM read margin
----------------

Every SRAM port is clocked by ``clk``. The macros give read data after the
falling edge, so a read has half a cycle (6.24 ns) to reach its capture
register. The typical view gives 0.34 to 0.48 ns from the falling edge to the
data, or 0.53 ns with the 10% derate for a typical-only view. The capture
registers stand beside the read-data pins with no logic between, so the path
is one wire and the register's setup. The margin is about 5 ns at the slow
corner. It is an estimate, because the macros have no slow view.

Clock
-----

``clk`` enters at the south edge in the channel between ``u_seg2`` and
``u_seg3``, climbs that channel to a root in the horizontal channel above the
partitions, and feeds the four partition clock pins and the top's own tree.
Insertion from the ``clk`` pin to any flip-flop or SRAM clock pin is at most
6.0 ns, and skew at most 0.7 ns across the whole block.

============================================= ============
part                                          budget
============================================= ============
top, ``clk`` pin to a partition clock pin     3.0 ns
partition, clock pin to its flip-flops        2.5 ns
insertion target at the slow corner           5.0 ns
window agreed with chip integration           4.6 to 5.4 ns
============================================= ============

The serializer blocks beside this one are built to the same insertion, so the
port budgets count from the mean clock arrival at the registers. A tree that
closed well below the target would meet the limits and still fail hold at the
serializers, which is why the target has a lower bound as well. The outer
partitions sit about 500 um further from the root than the inner ones, and one
partition constraint set must close in all four places, so the top balances
the taps to each partition clock pin.

Port budgets
------------

The partition's ports are budgeted against its own mean clock arrival, in
``constraints/seg_finder/budgets.csv``, which is the one source of the budgets.
The first budgets came from the top's first placement. They were then derived
once from flat timing of both routed levels (run ``flat_timing_1``):

- an input's ``-max`` is the latest arrival at the partition's edge over the
  four instances at the slow corner, counted from that instance's mean clock
  arrival, plus 0.3 ns
- an output's ``-max`` is the time that the top uses after the edge, the period
  less the uncertainty less the required time at the edge, plus 0.3 ns
- an input's ``-min`` is the earliest arrival at the edge at the fast corner less
  the hold uncertainty of 0.05 ns, and an output's is the top's hold requirement
  at the edge less 0.05 ns

Each budget is rounded outward to 0.05 ns. The 0.3 ns covers the change of the
top's layout when it is rebuilt on the new partition views, since the top
repairs its paths to the partition's timing arcs and not to the budgets.

========== ========= =================== ========== ===============
group      direction seen in flat_timing_1 instance budget max / min
========== ========= =================== ========== ===============
hits       input     5.750 / -0.012 ns   u_seg3,    6.05 / -0.1 ns
                                         u_seg2
segments   output    6.604 / 0.168 ns    u_seg4,    6.95 / 0.1 ns
                                         u_seg3
control    input     2.037 / 0.034 ns    u_seg4,    2.35 / -0.05 ns
                                         u_seg1
scan       input     no function path /  u_seg1     2.35 / -0.05 ns
                     0.047 ns in shift
chains     output    no function path /  u_seg4     6.95 / 0.05 ns
                     0.133 ns in shift
========== ========= =================== ========== ===============

The outer instance ``u_seg4`` limits the segment and control budgets: its
segments reach the zone logic over the longest wire, and its control inputs
come from the centre over the same distance. The scan ports pass straight
through the top and take the control budget, and the chains take the
segments'. The partition's sign-off rows and its hand-off SDC are written from
the same table.

Power
-----

A partition has met1 rails and met4 straps, which are its power pins, and
routes signals on met1 to met4. The top adds met5 straps that join the
partitions' met4 and the SRAMs' met4 rings, and it is fed where its met5
straps meet the west and east edges. The static IR-drop limit of 3% per rail
is shared as 2% for the top grid and 1% for the partition, because the drops
of the two levels add. Each SRAM is taken at 6 mW (one read a cycle).

The partition's share is measured with the partition fed only where the top's
met5 straps cross its met4 pins, as it is assembled. The drops of both levels
add as follows (runs ``seg_signoff_3`` and ``top_signoff_3``).

====== =========== ======== ======== ===========
rail   partition   top      sum      limit
====== =========== ======== ======== ===========
VDD    0.0094%     0.74%    0.75%    3%
VSS    0.0094%     0.31%    0.32%    3%
====== =========== ======== ======== ===========
