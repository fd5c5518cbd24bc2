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

Cells by unit
-------------

The tables below count the cells of each unit in the synthesized netlists of
release 1.0 (RTL of commit ``7b9edcd``, synthesized as in run ``release_1``).
Registers are flip-flop cells, so a clock gate counts as a cell and not as a
register, in the unit that holds its wrapper. Areas are the cell areas of the
slow Liberty views before placement, without buffers, tap cells or the scan
swap. The totals equal the cells, registers and area that synthesis reports for
each level. The tables are written by ``scripts/unit_cells.py`` from the
netlist, the Liberty views and the RTL hierarchy. It stops without a table if it
cannot read the netlist or if its totals differ from those of synthesis.

The partition has 22,488 cells against the 18,000 first planned.

===================== ============= ====== ========= =========
instance              module         cells registers area, um2
===================== ============= ====== ========= =========
u_hit_capture         hit_capture      782       776    15,607
u_hit_stretch         hit_stretch    5,054     2,321    65,658
u_pattern_match       pattern_match  6,163       773    43,649
u_ghost_cancel        ghost_cancel   5,328       897    45,123
u_seg_select          seg_select     5,126       289    37,919
seg_finder, own logic seg_finder        35         0       246
total                               22,488     5,056   208,203
===================== ============= ====== ========= =========

Synthesis keeps the partition's five units as modules, so every cell carries its
unit's path and the table equals the report that synthesis gives by module.
The partition's own logic is 15 tie cells and 20 inverters. One more tie cell
is in ``u_seg_select``.

The top's own logic has 32,392 standard cells against the 17,000 first planned,
and 31,330 of them are in ``u_zone_path``.

========================= =========== ====== ========= =========
instance                  module       cells registers area, um2
========================= =========== ====== ========= =========
u_rst_sync                sync_2ff         2         2        40
u_ctl_rst_sync            reset_sync       3         2        54
u_seg1                    seg_finder       1         0   258,575
u_seg2                    seg_finder       1         0   258,575
u_seg3                    seg_finder       1         0   258,575
u_seg4                    seg_finder       1         0   258,575
u_coord_lut1              coord_lut       77        68     1,633
u_coord_lut2              coord_lut       78        68     1,637
u_coord_lut3              coord_lut       77        68     1,633
u_coord_lut4              coord_lut       77        68     1,635
u_coord_ram1              ram_256x32       1         0   190,713
u_coord_ram2              ram_256x32       1         0   190,713
u_coord_ram3              ram_256x32       1         0   190,713
u_coord_ram4              ram_256x32       1         0   190,713
u_zone_path, own logic    zone_path      962       741    16,857
u_zone_path.u_zone_image  zone_image   4,357     1,284    46,750
u_zone_path.u_zone_match  zone_match  12,619       558    78,205
u_zone_path.u_zone_select zone_select  6,401       306    44,729
u_zone_path.u_zone_merge  zone_merge   3,955       309    33,181
u_zone_path.u_pt_assign   pt_assign    2,830       288    23,635
u_zone_path.u_track_out   track_out      206       100     2,684
u_pt_ram0                 ram_1024x8       1         0   203,273
u_pt_ram1                 ram_1024x8       1         0   203,273
u_pt_ram2                 ram_1024x8       1         0   203,273
u_ctl_port                ctl_port       140        86     2,823
u_ctl_bridge              ctl_bridge      21         9       244
u_ctl_regs                ctl_regs       365       103     3,980
oshakati_tf, own logic    oshakati_tf     43        16       492
between units                            179         0     1,318
standard cells, sum                   32,392     4,076   261,528
total                                 32,403     4,076 2,668,500
========================= =========== ====== ========= =========

The top is flattened in synthesis. Its registers and clock gates keep their
hierarchy path, but 28,297 of its standard cells are unnamed, so they are placed
by their connections. An unnamed cell is counted in the unit whose registers it
feeds (28,068 cells), or else in the unit whose registers feed it (50 cells).
The other 179 cells cannot be given to one unit in this way and are counted as
between units. Of these, 136 compare the control port's request address with
the tables' read addresses and feed both ``u_ctl_bridge`` and ``u_ctl_regs``,
22 carry the reset, and 19 drive only SRAM pins, mostly the select and write
enable of the write ports. The register counts of the top are therefore exact,
while its split of logic between units is an attribution.

The top's own row counts the ports as its own. It holds the 16 registers of
``oshakati_tf`` itself, the 12 tie cells that hold ``scan_out[60:71]`` at 0
until the top's own chains are stitched, and 15 cells that feed only these
registers or the outputs. The one other tie cell is in ``u_ctl_rst_sync``.
Each SRAM and partition instance counts as one cell with the area of its
Liberty view, as it does in the synthesis totals.

The top of release 1.1, whose pT assignment differs in one shift, synthesizes
to 32,010 standard cells and the same 4,076 registers. ``u_pt_assign`` has 2,714
cells there (116 fewer). The large units whose RTL did not change moved by up
to 1.7% (``u_zone_image`` 4,281, ``u_zone_match`` 12,503), which is the spread
that synthesis of the flattened top gives on its own. The 1.1 layout is not
built from this netlist: it keeps every 1.0 cell and adds the ECO's patch of
359 cells for the 96 changed registers (run ``release_eco_1``).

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
window proposed to chip integration           4.6 to 5.4 ns
============================================= ============

The serializer blocks beside this one are built to the same insertion, so the
port budgets count from the mean clock arrival at the registers. A tree that
closed well below the target would meet the limits and still fail hold at the
serializers, which is why the target has a lower bound as well. The target and
its window are the specification's, proposed to chip integration, which must
confirm them against the serializers' insertion. The outer partitions sit about
500 um further from the root than the inner ones, and one partition constraint
set must close in all four places, so the top balances the taps to each
partition clock pin.

Port budgets
------------

The partition's ports are budgeted against its own mean clock arrival, in
``constraints/seg_finder/budgets.csv``, which is the one source of the budgets. Each row names
its mode, a group of ports, the latest and earliest time at the partition's edge, whether a path
reaches those ports in that mode, and the reason for its figures. The partition's constraints of
each mode, its sign-off rows and its hand-off SDC are written from the rows of that mode.

====== ========== ====== ======= ======= ================================================
mode   group      dir    max     min     derived from
====== ========== ====== ======= ======= ================================================
func   hits       input  5.7     -0.15   flat timing of run ``recovery_flat_1``
func   segments   output 7.35    0.1     flat timing of run ``recovery_flat_1``
func   control    input  2.2     0.15    flat timing of run ``recovery_flat_1``
func   scan       input  2.2     -0.05   no path (the top cuts its scan ports)
func   scan_en    input  2.2     -0.05   no path (held at 0)
func   chains     output 7.35    0.05    no path (the top cuts its scan ports)
shift  every port both   25.0    0.0     half the shift period; hits and scan inputs
                                         keep their function-mode minimums
====== ========== ====== ======= ======= ================================================

Each figure counts from the mean clock arrival at the instance's registers, the midpoint of the
early and late arrival of each register clocked on the rising edge of ``clk``, clock gates and
macros left out. For an input the budget bounds the arrival at the partition's edge: the latest
arrival at ss, tt and ff less that mean is at most the maximum, and the earliest is at least the
minimum. For an output it bounds what the top takes after the edge: the period less the setup
uncertainty less the latest arrival that the top's captures allow at the pin, counted from the
same mean, is at most the maximum, and the mean plus the hold uncertainty less the earliest
arrival they allow is at least the minimum. These are the numbers that the partition's own
``set_input_delay`` and ``set_output_delay`` state, so an instance that meets them at every
corner sees what its own sign-off assumed.

The function-mode figures were derived once from flat timing of the 2.0 layouts (run
``recovery_flat_1``): the latest time seen over the four instances plus 0.3 ns, and the earliest
less 0.05 ns, rounded outward to 0.05 ns. The shift-mode rows were first 20 ns each way, which is
the top's own port budget in shift mode, so a partition pin fed from a top port through the top's
wires could not meet them (21.995 ns at ``u_seg3/scan_in[9]`` in run ``budget_check_2_0``). They
moved to half the period each way in release 2.1. That move changed no layout: the partition's
flow repairs on the function-mode constraints, and its 2.1 layout is byte-equal to 2.0's.

The top honours the budgets by construction. Its flow times each partition instance twice, by
the partition's timing view and by a budgeted model of it, each in its own scene at each corner
(``flow/oshakati_tf/budget_scenes.tcl``), and the repairs behind the tree, after global routing
and in the routed ECO work to both. The model (``scripts/budget_model.py``) is the partition's
view with every check and arc of a port set from the function-mode budget of its group:

- an input's setup check is the period less the setup uncertainty less the budget less the
  insertion, so that the check falls at the instance's clock pin plus the insertion plus the
  budget, and its hold check is the insertion plus the minimum less the hold uncertainty
- an output's late arc is the period less the setup uncertainty less the budget plus the
  insertion, and its early arc the insertion plus the hold uncertainty less the minimum, each
  divided by the top's derate, which scales them as cell delays
- the insertion is the mean clock arrival at the routed partition's registers from its clock
  pin at that corner (``scripts/partition_insertion.tcl``, 1.905 ns at ss and 0.729 ns at ff)
- the top's derates count the clock pin 5% early for setup and 5% late for hold, where the
  budgets count from the mean, so the model gives back that share of the pin's planned latency
  (3.0 ns at ss, 1.1 ns at ff, from the 2.0 layouts)
- between the top's registers and a partition the timer credits the derates' difference on the
  shared clock path, which the budgets do not, so every group but the hits, which come from the
  top's ports, is held to that difference on the pin's latency more (0.30 ns at ss, 0.11 ns at
  ff)

No path exception is put on a partition pin in the top's ``func`` or ``shift`` constraints, which
sign-off and chip integration read: the pin is already a check of the partition's view, and an
exception there would replace that check and count the partition's tree twice. The budgets'
margins of 0.3 ns for setup and 0.05 ns for hold now cover only extraction and corner, since the
top no longer moves its paths to the partition without timing them against the budgets. The
model is a guide for the repairs, and the port budget check is the proof. It reads every port of
every instance flat on sign-off's extraction at ss, tt and ff in both modes (``make
LEVEL=oshakati_tf budget-check``), and fails on any port over its budget, and on a timed port
with no path or an untimed one that a path reaches. Segment bits that the top does not read are
reported as open.

The seen figures below are the worst over the four instances and three corners, 2.0 from run
``budget_check_2_0`` and 2.1 from run ``top_budget_4``.

======== ====== ==== ======= ===================== ===================== ============
group    dir    side budget  2.0                   2.1                   2.1 corner
======== ====== ==== ======= ===================== ===================== ============
hits     input  max  5.7     5.603 (``u_seg3``)    5.575 (``u_seg2``)    ss
hits     input  min  -0.15   -0.073 (``u_seg1``)   -0.124 (``u_seg4``)   ss
segments output max  7.35    6.590 (``u_seg1``)    5.704 (``u_seg2``)    ss
segments output min  0.1     0.111 (``u_seg3``)    0.576 (``u_seg3``)    ff
control  input  max  2.2     4.421 (``u_seg3``)    2.098 (``u_seg4``)    ss
control  input  min  0.15    0.109 (``u_seg2``)    0.247 (``u_seg4``)    ff
======== ====== ==== ======= ===================== ===================== ============

In 2.0 the control inputs broke their budget on both sides, because the top's repair worked to
the partition's arcs alone, which leave about 6 ns of setup slack on them. The release record
(``runs/release_2_1.rst``) gives every group, side, mode and corner.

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
of release 2.1 add as follows (run ``release_2_1``). In 1.0 to 1.2 they were 0.0094% and 0.74%
(runs ``seg_signoff_3`` and ``top_signoff_3``). The partition's hit delay cells of 2.0 raised its
share, and the top's smaller die and lower power lowered its own.

====== =========== ======== ======== ===========
rail   partition   top      sum      limit
====== =========== ======== ======== ===========
VDD    0.026%      0.221%   0.247%   3%
VSS    0.035%      0.223%   0.258%   3%
====== =========== ======== ======== ===========

Spare gates
-----------

Both levels carry spare gates for later metal-only changes. Release 1.1 added
them to the top by an ECO of the routed 1.0 layout, 20 clusters of 23 cells,
460 cells in all, which is 1.2% of the top's 38,671 placed cells of release
1.0. From release 2.0 the flow makes them at both levels right after global
placement, so that detailed placement legalizes them with the other cells
(``flow/common/spares.tcl``, with each level's regions and cell mix in its
``config.mk``). The top keeps its 20 clusters of 23 cells. The partition has
15 clusters of 22 cells, 330 cells in all, about 1.5% of its cells.

Each cluster has its own tie cell, which holds every input of the cluster low,
the clock and reset pins of its flip-flops included. The outputs are left open.
The spares are made after the scan chains are stitched, so no chain takes them,
and no clock net reaches them, so the clock tree and its insertion figures
leave them out. The combinational spares, the tie cells and the tie nets are
marked dont_touch when they are made, so no repair sizes, moves, buffers or
removes them. The flip-flops are marked only once the clock tree is built,
because the tree builder stops on a held flip-flop. Every spare is named
``spare_<region>_<cluster>_*``, so that cell counts can leave the spares out.

The clusters sit among the registers of the logic that later changes are
most likely to touch. The registers of each region are split into parts of
equal count, each cut going across the longer side of the part's spread, and
each cluster is placed at the register nearest the middle of its part that has
twice the cluster's area free in the 40 um square around it. The units of the
partition spread over most of its area, and the middle of such a spread can lie
among other logic. At the top, the middle of one track part lay in the crowded
strip north of the pT tables, so the next register out was taken. The flow
stops with an error when a region finds no registers, has fewer registers than
clusters, or has no register with that room in a part.

======================= ================================================== ========
top logic               registers that place the clusters                  clusters
======================= ================================================== ========
zone logic              ``u_zone_path.u_zone_*``, ``u_zone_path.g_line*``  8
pT assignment           ``u_zone_path.u_pt_assign.*``                      4
track output            ``u_zone_path.u_track_out.*``                      4
control registers       ``u_ctl_regs.*``, ``u_ctl_port.*``                 4
======================= ================================================== ========

======================= ================================================== ========
partition logic         registers that place the clusters                  clusters
======================= ================================================== ========
hit capture             ``u_hit_capture.*``                                1
hit stretch             ``u_hit_stretch.*``                                3
pattern match           ``u_pattern_match.*``                              4
ghost cancellation      ``u_ghost_cancel.*``                               4
segment selection       ``u_seg_select.*``                                 3
======================= ================================================== ========

Each cluster holds the following cells. The partition compares counts, ranks
and keys, so its clusters hold an ``xor2`` in place of the top's ``a22oi`` and
one inverter.

====================== ===== ========= ==========================================
cell                   top   partition use
====================== ===== ========= ==========================================
``inv_2``              4     3         inversion, small fixes of polarity
``buf_4``              2     2         buffering of a new or longer net
``nand2_2``            3     3         gating and small logic
``nor2_2``             3     3         gating and small logic
``a21oi_2``            2     2         AND-OR-invert, a qualified enable
``o21ai_2``            2     2         OR-AND-invert
``a22oi_2``            1               a two-way select without a mux
``xor2_2``                   1         an equality or a parity bit
``mux2_2``             2     2         a select, or a register's hold path
``dfxtp_2``            2     2         a new pipeline register
``dfrtp_2``            1     1         a new register with reset
``conb_1``             1     1         the cluster's tie cell
====================== ===== ========= ==========================================

A metal-only change connects a spare as follows. Cut the wires that join the
spare's inputs to its cluster's tie net, route the new nets to the inputs and
from the output, and leave the tie cell on the remaining inputs. The tie net is
held by dont_touch, so an ECO script must clear that on the net before it takes
a pin off it. For a spare
flip-flop, route its clock pin from the nearest leaf of the clock tree and
check the skew and hold of the new register in the sign-off run, since the
flip-flops stand off the clock tree until then. Every such change lies in the
metal and via layers from mcon up, so the base layers of the layout stay as
they are.

The spares are on no scan chain. A spare flip-flop that takes on a function
is therefore not tested by scan, and a change that needs it on a chain must
stitch it in by metal as well.

Spares used by release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the layouts of release 2.0 every spare is unused, since the change of 1.2
is part of the RTL. Release 1.2 took 13 spares of the 1.1 top for TRACKS_OFF,
its scan select, its write, the three valid masks and the read-back of bit 8
(run ``release_eco_2``). Its flip-flop is stitched into the chain of
``scan_in[65]`` through a spare ``mux2``, so it is tested by scan. 447 spares
are left. Every cluster not listed keeps all 23 cells.

============ ============================================ =====================================
cluster      cells taken                                  cells left
============ ============================================ =====================================
control_3    ``dfxtp_2``, ``mux2_2``, ``a22oi_2``,        16: ``inv_2`` x2, ``buf_4`` x1,
             ``o21ai_2``, ``buf_4``, ``inv_2`` x2         ``nand2_2`` x3, ``nor2_2`` x3,
                                                          ``a21oi_2`` x2, ``o21ai_2`` x1,
                                                          ``mux2_2`` x1, ``dfxtp_2`` x1,
                                                          ``dfrtp_2`` x1, tie
control_2    ``a22oi_2``, ``inv_2``                       21, no ``a22oi_2``
zone_7       ``buf_4``                                    22
track_1      ``nor2_2``                                   22
track_2      ``nor2_2`` x2                                21, one ``nor2_2``
============ ============================================ =====================================

Control clusters 2 and 3 have no ``a22oi_2`` left, and control_3 has one
``dfxtp_2``. A later change that needs a new register among the control
registers can take the ``dfxtp_2`` of control_0, control_1 or control_2, or
the last one of control_3.

Recovery plan for release 2.0
-----------------------------

Release 2.0 keeps the function of 1.2 and must place at least 10% fewer standard cells in
the partition (at most 22,055) and at the top without its spares (at most 34,926), draw at
least 10% less standard-cell power on the workload (at most 45.0 mW for both levels), and
keep +0.5 ns of setup slack at ss at each level and flat. The figures of 1.2 that these
actions start from are in the recovery baseline (run ``release_1_2_repeat``). Gains below
are estimates from those tables, to be replaced by the figures of each decisive run.

Logic changes are judged at placement. Clock gating, clock tree and hold changes are judged
after the clock tree, on flat insertion, skew, hold cells and the half-cycle SRAM reads.

.. list-table::
   :header-rows: 1
   :widths: 5 30 27 18 20

   * - id
     - action
     - cause in the 1.2 tables
     - expected gain
     - cost and risk
   * - R1
     - No port buffers on the hit path. The top's ``hit_*`` pins sit under
       each partition, so the top's input buffer and the partition's input
       buffer drive the same short wire one after the other.
     - At the top about 515 repair cells per partition on the hit nets,
       385 of them port buffers (2.15 mW per partition); in each partition
       317 port buffers in ``u_hit_capture``.
     - Top about 1,540 cells and up to 6 mW; partition about 300 cells and
       about 0.3 mW each (1.2 mW for four).
     - The hit pins see the capture logic's load directly; the chip's
       driver (buf_4, 20 fF) is specified. Hold padding that the buffers
       gave moves to R2.
   * - R2
     - Pad hold on the hit inputs once, with delay cells beside the capture
       registers, and derive the hit budget's minimum again from flat
       timing. Clocking the capture registers early, within the block's
       0.7 ns skew, shortens the padding that each bit needs. R1 and R2 are
       judged together on routed layouts (review Q1; run ``recovery_1``
       showed R1 alone trading 408 input buffers for 273 hold buffers).
     - Hits may change 0 ns after ``clk`` at the port, while the capture
       registers are clocked about 1.8 ns later at ff. In 1.2 that delay is
       made of buffers at the top and 361 delay cells in each partition
       (1.33 mW per partition together with R1's port buffers).
     - Fewer cells per hit bit; judged after the clock tree.
     - Hold at ff on 385 bits in four places; the budget minimum changes,
       so sign-off's partition budgets and the top's SDC move with it.
   * - R3
     - Gate the clocks of register groups that load on one cycle in two,
       where the RTL shows that they hold their value on the other cycle.
     - Ungated registers draw 3.82 of the partition's 4.08 mW sequential
       power (``u_ghost_cancel.select_pair`` 1.63 mW, 2.67 mW with its tree
       share; ``u_pattern_match.current_rank`` 1.23 mW; ``u_seg_select``
       middle best and second 0.36 mW each), and 4.62 of the top's 4.72 mW
       (``u_zone_match.item_rank`` 1.02 mW).
     - Up to half of those groups' clock and internal power: about 1.5 mW a
       partition and 0.8 mW at the top, about 7 mW in all.
     - A gate level more on those branches (insertion, skew); any group
       that loads on every cycle stays ungated. Equal function is shown by
       the lockstep and by the equivalence checker on corresponding
       registers.
   * - R4
     - Synthesize for area where the slack allows. Keep registers only
       where sign-off's RTL check needs them, and list under ``retimed``
       the modules whose merged registers the equivalence checker proves.
     - Keeping every register cost about 5% more cells at the first
       synthesis. Setup slack is +2.389 ns in the partition and +1.427 ns at
       the top, far above the +0.5 ns that 2.0 keeps.
     - About 5% of the logic: 850 cells a partition, 1,300 at the top.
     - Slack falls toward the +0.5 ns floor; the RTL check may need rows.
   * - R5
     - Read the partition's comparator and selection logic for datapaths
       wider than their values and duplicated comparator trees.
     - ``u_pattern_match`` 6,163, ``u_ghost_cancel`` 5,328,
       ``u_seg_select`` 5,126 and ``u_hit_stretch`` 5,054 cells at synthesis.
     - Needed to close the partition's cell target, since R1, R2 and R4 give
       about 1,200 of the 2,451 cells; not estimated before the RTL is read.
     - An RTL change with the same function at every register that the
       lockstep compares.
   * - R6
     - Read the top's remaining repair buffers once R1 is in.
     - 5,304 repair buffers and inverters at the top, about 3,250 of them off
       the hit path (SRAM drivers, long nets to the outer partitions).
     - Unknown until read.
     - None before it is read.
   * - R7
     - Partition spares, about 1.5% of its cells, placed by a script in
       clusters over its five units; the top keeps its 460.
     - The partition has no spares, so no metal-only change can reach it.
     - Counted apart from the recovered cells; adds about 330 cells.
     - Routing room near each cluster.

SRAM clock gating is not part of the targets: both memory views charge the same clock energy
on every edge, selected or not, so any gain there would rest on the view alone. If it is done,
it is reported apart as an estimate.

Layout
------

This section describes the layouts of release 2.5: the partition of 2.2 and the top built from
its synthesis. The figures are those of run ``release_2_5_record``, and the steps of each
release are in ``runs/``.

Partition
~~~~~~~~~

* The partition keeps one held bit a key for the new flag and synthesizes to 17,346 cells at
  high effort. Its outline, sized from the netlist at 50%, is 474.72 x 946.56 um, and the top's,
  sized from four partitions, 1,979.84 x 2,488.80 um.
* Each hit input has a delay cell (``dlygate4sd3_1``) at its pin, held from repair, which is the
  port's buffer and pads its hold. The hits' budget minimum is -0.15 ns.
* Its clock gates hold ``select_pair`` and the middle and final candidates. ``current_rank``
  loads every cycle at full rate and stays ungated. It carries 330 spares in 15 clusters.
* Setup at ss is +2.030 ns, hold +0.108 ns, and the static drop 0.030%.

Top
~~~

* The top keeps one buffer at each hit pin of a partition. Its clock gates hold the zone_merge
  held, alive and slot registers, the pT differences, the coordinate tables' held address and
  the control read data; ``item_*``, ``group_*`` and ``best_*`` load every cycle at full rate.
  It carries 460 spares in 20 clusters.
* The clock tree is built from ``clkbuf`` and ``clkinv`` of sizes 2 to 16, and three
  ``clkdlybuf4s25_2`` stages bring the mean arrival at the top's registers near 5.0 ns at ss.
  Hold and delay cells honour the partition's port budgets, most of them on the segments from
  the partitions to the coordinate tables' capture registers.
* The six partition settings registers (``pattern_en``, ``min_layers``) are moved after global
  placement over the middle of the partition row, 4 um above its north edge, since placement,
  which does not see the budgets, put them by the control port 850 um away.
* The straightness enables are copied for each zone and block of 20 keys, since one register
  would drive every key through a deep buffer tree, and the slot order counts the candidates
  ahead of each only up to three, with a tree of pairs in place of an adder.
* The top compares each old segment's phi bin with those of the previous crossing at edge 16,
  where the match register still holds them. At edge 17 it finds the spent segments from the
  previous crossing's sent segments, and one fit bit for each segment and each slot of the
  previous crossing that holds a sent muon, while the slot and crossing registers still hold that
  crossing. Both are registered with the crossing at edge 18. The widest enabled straightness
  pattern travels with the segments through the delay line. The merge fits the crossing's
  segments pairwise once, registers one bit for each pair of candidates of neighbouring zones at
  edge 18, and finds every candidate's validity and carry before it orders them. The slot
  register holds each slot's valid and carried bits for the pT stage. D4 and D3 of the pT address
  follow from D5 at the slot. The top's 11 ``clk`` chains hold 4,364 flops, the longest 397,
  where chains of 400 allow 4,400.
* The top synthesizes to 46,504 cells. Setup at ss is +1.402 ns, from the best three into the
  merge's pair bits, and hold +0.084 ns in function mode and in shift mode. Every port budget is
  honoured, the least margin being +0.025 ns on the hits' minimum. Insertion is 5.268 to 5.564 ns
  at ss and skew 0.282 ns, and the mean arrival at the top's port registers 5.125 ns. Global
  routing leaves 199 gcell edges over the capacity that the layer adjustments leave, each with
  free tracks, and detailed routing ends with no violation.
* Power is 95.484 mW for the top with its partitions and SRAMs on the workload, and 5.481 mW for
  one partition. The static drop is 0.222% at the top and 0.030% in the partition.
