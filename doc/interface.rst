Oshakati-TF interface
=====================

This document gives what you see at the ports and registers of
``oshakati_tf`` and of its partition ``seg_finder``. The function behind them
is in the specification (:doc:`specification`).

Top-level ports
---------------

=================== ===== ======== ==========================================
port                dir   clock    description
=================== ===== ======== ==========================================
clk                 in             main clock, 80.16 MHz
rst_n               in    async    reset of the clk domain, active low
ctl_clk             in             control clock, 20 MHz, asynchronous to clk
ctl_rst_n           in    async    reset of the ctl_clk domain, active low
hit_sN_data[383:0]  in    clk      hit image half of station N (N = 1 to 4)
hit_sN_first        in    clk      first half of a crossing on station N
trk_data[95:0]      out   clk      three track words, slot j in bits 32j+31:32j
trk_valid[2:0]      out   clk      slot j holds a valid track
trk_first           out   clk      first cycle of a crossing's tracks
ctl_req             in    ctl_clk  request, held until ctl_ack
ctl_we              in    ctl_clk  1 for a write
ctl_addr[15:0]      in    ctl_clk  word address
ctl_wdata[31:0]     in    ctl_clk  write data
ctl_ack             out   ctl_clk  access done, held until ctl_req falls
ctl_rdata[31:0]     out   ctl_clk  read data, valid while ctl_ack is 1
scan_en             in             scan shift enable, 0 in function
scan_mode           in             scan mode, 0 in function
scan_in[S-1:0]      in             scan chain inputs
scan_out[S-1:0]     out            scan chain outputs
=================== ===== ======== ==========================================

S is ``SCAN_PORTS`` of the package: the partitions' chains first (station 1's
in the lowest bits), then the top's ``clk`` chains, then its ``ctl_clk``
chain. In function mode the scan outputs carry no information and you can
leave them open.

Partition ports
---------------

=================================== ===== =====================================
port                                dir   description
=================================== ===== =====================================
clk                                 in    main clock
rst_n                               in    synchronous reset from the top, active low
hit_data[383:0], hit_first          in    hit image, as at the top
seg_data[31:0]                      out   segment 1 in bits 31:16, segment 0 in 15:0
seg_valid[1:0]                      out   segment i exists
seg_first                           out   first cycle of a crossing's segments
pattern_en[BEND_PATTERNS-1:0]       in    bend-pattern enables
min_layers[2:0]                     in    minimum layer count
scan_en                             in    scan shift enable
scan_in[SEG_SCAN_CHAINS-1:0]        in    scan chain inputs
scan_out[SEG_SCAN_CHAINS-1:0]       out   scan chain outputs
=================================== ===== =====================================

The partition has no ``scan_mode`` input, because it contains no reset
synchronizer to bypass. Its reset comes from a register of the top.

Hit and track streams
---------------------

Drive ``hit_sN_first`` to 1 in the first cycle of every crossing, with layers
1 to 3 on ``hit_sN_data``, and to 0 in the second, with layers 4 to 6. The
stations may be offset from each other by one cycle, as described under
station markers below.

Tracks of a crossing are loaded 22 cycles after the edge that captured the
first half of the reference station's hits, and stand at the ports until the
next crossing's tracks are loaded. ``trk_first`` is 1 in the first cycle
after each load, so read the tracks in that cycle.

Control handshake
-----------------

The control port is a four-phase handshake on ``ctl_clk``. Every input is
sampled on the rising edge of ``ctl_clk``.

1. Set ``ctl_addr``, ``ctl_we`` and ``ctl_wdata``, and raise ``ctl_req`` in
   the same or a later cycle. Hold all four until ``ctl_ack`` rises.
2. The block raises ``ctl_ack`` when the access is done. For a read,
   ``ctl_rdata`` holds the data while ``ctl_ack`` is 1.
3. Lower ``ctl_req``. The block lowers ``ctl_ack`` after it sees ``ctl_req``
   low.
4. Raise ``ctl_req`` for the next access only after ``ctl_ack`` is low.

Because an access crosses to the ``clk`` domain and back, ``ctl_ack`` rises
three to five ``ctl_clk`` cycles after the first edge that samples ``ctl_req``
high, at the nominal clocks and outside the resets. The count depends on the
phase of the clocks and the kind of access, and a request raised as soon as
``ctl_ack`` is low can wait one cycle for the previous access to clear the
crossing. Every access is acknowledged, including one to an address that
holds nothing.

Address map
-----------

Addresses are word addresses.

=============== ==================== =======================================
address         name                 contents
=============== ==================== =======================================
0x0000          CONTROL              run control
0x0001          PATTERN_EN           bend-pattern enables
0x0002          MIN_LAYERS           minimum layer count of a segment
0x0003          STRAIGHT_EN          straightness-pattern enables
0x0004          STATUS               station marker mismatch
0x0005          INFO                 pattern counts and revision
0x1000 + 0x100  coordinate table N   256 words of 32 bits, station N = 1 to 4
x (N - 1)
0x2000 + 0x400  pT table K           1024 words of 8 bits, slot K = 0 to 2,
x K                                  in bits 7:0
=============== ==================== =======================================

A read of any other address returns 0, and a write to it has no effect.

Registers
---------

============ ====== ===== ====== =============================================
register     bits   type  reset  description
============ ====== ===== ====== =============================================
CONTROL      1:0    RW    0      reference station minus 1
CONTROL      7:4    RW    0      station mask, bit N-1 removes station N's
                                 segments
CONTROL      8      RW    0      TRACKS_OFF: every track load sends its
                                 three slots empty while 1 (specification,
                                 Withheld tracks)
PATTERN_EN   B-1:0  RW    all 1  bend pattern p takes part when bit p is 1
                                 (B = BEND_PATTERNS)
MIN_LAYERS   2:0    RW    4      least layer count of a segment
STRAIGHT_EN  3:0    RW    0xF    straightness pattern s takes part when bit s
                                 is 1
STATUS       3:0    W1C   0      bit N-1 set when station N's marker has
                                 differed from the reference station's; a
                                 mismatch in the cycle of a clearing write
                                 wins
INFO         3:0    RO           BEND_PATTERNS
INFO         7:4    RO           STRAIGHT_PATTERNS
INFO         11:8   RO           REVISION: count of metal-only changes, 1 in
                                 release 1.2 and 0 in releases 1.0 and 1.1
============ ====== ===== ====== =============================================

Bits not listed read as 0 and ignore writes. A table read returns the whole
word, a pT table word zero-extended.

pT table words
--------------

The trigger reads pT table K for track slot K at the 10-bit word address
{class, field} given in the specification (:doc:`specification`, pT
assignment), so you write that word at port address 0x2000 + 0x400 K + the
word address. Classes 0 to 4 (words 0x000 to 0x27F) hold tracks of three or
four stations, and their words mean the same in releases 1.0 and 1.1.

Classes 5 and 6 (words 0x280 to 0x37F) hold tracks of two stations a and b,
with d = phi(b) - phi(a) in phi units. In release 1.1 their word address is:

======= ==============================================================
bits    content
======= ==============================================================
9:7     class, 5 when station 1 is one of the two and 6 otherwise
6:5     pair number (table below), 3 is never read
4       1 when d < 0
3:0     min(abs(d) >> 5, 15), one step per phi bin, saturated at 480
        units
======= ==============================================================

===== ==== ========
class pair stations
===== ==== ========
5     0    1 and 2
5     1    1 and 3
5     2    1 and 4
6     0    2 and 3
6     1    2 and 4
6     2    3 and 4
===== ==== ========

In release 1.0, bits 3:0 held min(abs(d) >> 4, 15), which steps every 16
units and saturates at 240 units. A table written for 1.0 therefore gives
wrong pT to two-station tracks in 1.1. Not every magnitude is reached, since
the segment match limits how far apart the two stations can be. The
specification lists the largest magnitude of each pair.

Station markers
---------------

The top follows the reference station's ``seg_first``. A station whose marker
is one cycle late contributes the segments of its previous crossing, and one
whose marker is one cycle early those of the same crossing. Its bit in STATUS
is set in either case. Set a station's mask bit in CONTROL to leave out a
station that is missing or misaligned. The mask removes the station's
segments but not its marker, so a masked station still sets its STATUS bit.

When the reference station's markers stop, the top captures no further
crossing. The crossings already captured are sent, and after them
``trk_first`` stays 0 while ``trk_data`` and ``trk_valid`` keep the last
tracks loaded. The stop does not set the reference station's own STATUS bit,
but every station whose markers go on sets its bit. A station whose markers
stop keeps sending the segments of its last crossing, with their new flags.

To recover, write CONTROL once with a live reference station and the mask bit
of the dead station set. Capture then resumes with the next marker of the new
reference, as for any setting (see Configuration write during a crossing under
Requests that meet). Without the mask bit, the last segments of the dead
station join the tracks of every crossing and can mark them as new again. A
reset of the ``clk`` domain also ends the wait when the dead reference is not
station 1, because it returns the reference to station 1 and clears the
segments. When station 1 is the dead one, write CONTROL after the reset.

The recovery write, like every write of CONTROL, also sets TRACKS_OFF (bit 8),
so write that bit as you want it. While a table reload may be under way, read
CONTROL first and change only the reference station and the mask, because a
whole-word write with bit 8 at 0 sends the tracks of the half-loaded tables. A
reset of the ``clk`` domain clears bit 8 with the other fields.

Requests that meet
------------------

Control write against a trigger read of one table word
    The trigger reads a coordinate table for each existing segment and a pT
    table for each candidate track. A control write is held for each edge at
    which the trigger reads the same word through the other port, and is
    made at the first edge at which it does not. Every trigger read therefore
    returns the whole old word or the whole new word: the old one at every
    edge up to and including the last held edge, the new one after the write.
    A write waits at most two cycles for a coordinate table and one for a pT
    table. A write to a different word is never held.

    Counted from the reference station's edge 0, a coordinate table is read
    for segment 0 of a crossing at edge 10 and for segment 1 at edge 11. The
    next crossing's segment 0 is read at its own edge 10, which is edge 12 of
    the crossing before at the earliest. The reads of a table therefore come
    in crossing order, and no crossing sees an older word than the crossing
    before it. When segment 1 of crossing n and segment 0 of crossing n+1
    read the same word at edges 11 and 12, a write that meets them is held
    past both, so both return the old word or both the new one.

Configuration write during a crossing
    Each partition copies PATTERN_EN and MIN_LAYERS at its own edge 0, when
    it takes a marker, and the top copies STRAIGHT_EN and the station mask
    at edge 9 of the reference station. Capture takes the reference station
    from CONTROL at every edge. Every station therefore finds the segments of
    a crossing under the old or the new value throughout, in both halves of
    its key range, and all four zones use one value of STRAIGHT_EN and the
    station mask. A setting is in use for every
    crossing that starts 8 ``clk`` cycles or more after the ``ctl_clk`` edge
    at which ``ctl_ack`` rises.

    When the markers are offset, the segments that the top captures for one
    crossing were found at edges 0 up to one cycle apart, because a station
    one cycle early or late contributes segments found one cycle before the
    reference station's edge 0. A PATTERN_EN or MIN_LAYERS write that comes
    into use between these edges gives that capture segments found under the
    old value on some stations and under the new value on the others. If
    every capture must use one value, write these two settings only while
    the markers are aligned. STRAIGHT_EN and the station mask reach a
    capture whole, whatever the offset.

    TRACKS_OFF (CONTROL bit 8) is not copied at edge 9. Each track load reads
    it, and a write that meets a load gives the outcome that the
    specification states under Configuration changes.

Control access while a domain is in reset
    The block accepts no request while ``ctl_rst_n`` or ``rst_n`` holds its
    domain in reset, and ``ctl_ack`` stays low. A request that is waiting
    when the reset ends is then carried out. An acknowledge that is already
    high when ``rst_n`` falls stays high until ``ctl_req`` falls, and that of
    an access which the ``clk`` domain made just before its reset can still
    rise up to the third ``ctl_clk`` edge after the fall (see Resets).

Resets
------

Both reset inputs are asynchronous and active low.

``rst_n`` is synchronized to ``clk`` on both edges by two flip-flops, and the
``clk`` domain is reset synchronously, so SRAM inputs change only at clock
edges and a reset never corrupts a table word. The reset clears the hit
history, the stretched image, the previous counts, every valid bit and the
registers, but not the tables.

The ports see the reset at these rising edges of ``clk``:

========================================== ==============================
event                                      rising edge of ``clk``
========================================== ==============================
track outputs read 0                       third after ``rst_n`` falls
first ``hit_sN_first`` taken as a marker   fourth after ``rst_n`` rises
========================================== ==============================

The track outputs (``trk_data``, ``trk_valid`` and ``trk_first``) then stay 0
until the first tracks are loaded after the reset. Up to the second edge after
the fall they behave as without a reset, and tracks loaded at those edges are
sent with ``trk_first``. A marker sampled before the fourth edge after the
rise is ignored with its hit image, so edge 0 of the first crossing after a
reset is that edge at the earliest. The counts hold when ``rst_n`` changes
well away from a rising edge of ``clk``. A change within the synchronizer's
setup or hold window can take effect one edge later.

``ctl_rst_n`` clears the ``ctl_clk`` side of the control port at once and is
released through two flip-flops. The address and data holding registers have
no reset. An access in progress is abandoned: if the ``clk`` domain has
already started it, it completes there, but it is not acknowledged. Start it
again after the reset.

A reset of the ``clk`` domain alone during an access that is not yet
acknowledged delays it: the access is made after the reset ends, on the
registers' reset values. The ``clk`` domain still works at the first and
second ``clk`` edges after ``rst_n`` falls, and the reset clears every write
made before the third edge like any other setting. The acknowledge of such a
write can still rise up to the third ``ctl_clk`` edge after the fall. If it
does not, the request is withdrawn and the write is made again after the
reset.

=========== ============================================ =====================
reset       minimum length                               reason
=========== ============================================ =====================
rst_n       8 ``clk`` cycles and 3 ``ctl_clk`` cycles    synchronizer, the
                                                         partition reset
                                                         register and the
                                                         pipeline's clear;
                                                         the ``ctl_clk`` side
                                                         must see the reset
                                                         to withdraw a
                                                         waiting request
ctl_rst_n   4 ``ctl_clk`` cycles and 16 ``clk`` cycles   the ``clk`` side must
                                                         finish an access and
                                                         drop its acknowledge
                                                         before the
                                                         ``ctl_clk`` side
                                                         leaves reset
=========== ============================================ =====================

The first access may start in the first ``ctl_clk`` cycle after either reset
ends. It is then carried out once the other domain's synchronizers have seen
the release.

Scan
----

In scan shift mode, ``scan_mode`` and ``scan_en`` are 1 and both clocks run
at 20 MHz. Every flip-flop is on a chain of at most 400. No chain crosses a
partition edge or mixes the two clocks. The reset synchronizers are bypassed
by ``scan_mode``, and every clock gate is open while ``scan_en`` is 1.
