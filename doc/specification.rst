Oshakati-TF specification
=========================

Oshakati-TF is the endcap muon track finder of the sector trigger ASIC. One
block covers a 10-degree wedge with one cathode-strip chamber per station. Four
copies of the station partition ``seg_finder`` find segments in the hit images
of stations 1 to 4, and the top level ``oshakati_tf`` converts the segments to
global coordinates, finds up to three tracks per bunch crossing, assigns their
transverse momentum (pT) and sends them north. The main clock ``clk`` runs at
80.16 MHz, so a 25 ns crossing lasts two cycles. Ports and registers are
specified in the interface document (:doc:`interface`), the floorplan, clock
and power in the physical plan (:doc:`physical_plan`).

This document defines the function of release 2.5 exactly enough to build the
reference model from it. Every rule below is one that the testbench checks.

Parameters
----------

The package ``tf_pkg`` holds every size. The two that move size are:

================== ===== ========================================
name               value meaning
================== ===== ========================================
BEND_PATTERNS      3     bend patterns per key (3 to 7 allowed)
STRAIGHT_PATTERNS  4     straightness patterns per zone key
================== ===== ========================================

The bend-pattern count was set after the first synthesis to the value whose
partition comes nearest the planned 18,000 cells. At 3 patterns the partition
synthesized to about 22,000 cells, at 5 to 26,500 and at 7 to 28,800, so only
patterns 0 to 2 of the table below are built.

Crossing timing
---------------

Time is counted in rising edges of ``clk``. Edge 0 of a crossing is the edge
that captures the first half of its hit image, the cycle in which a station's
``hit_first`` is 1. Edge 1 captures the second half. A register "at edge n"
takes its new value at that edge.

A marker is accepted only if no marker was accepted in the previous cycle. A
``hit_first`` that is 1 in two cycles running therefore starts one crossing,
and the cycle after it is always its second half. The same rule applies to the
reference station's ``seg_first`` at the top. A new crossing can start every
two cycles and nothing stalls.

Station partition
-----------------

Hit image
~~~~~~~~~

The first half carries layers 1 to 3 and the second half layers 4 to 6. Each
half is 384 bits: bits 128(l-1) to 128(l-1)+127 of the first half hold layer l
(l = 1 to 3), and those of the second half hold layer l+3. Bit h of a layer
field is half-strip h.

Stretch
~~~~~~~

The stretched image of crossing n is the bitwise OR of the images of crossings
n, n-1 and n-2 of that station, where "crossing n-1" is the crossing that the
partition accepted before n. After a reset the earlier images are empty. A
muon's hits therefore stay in the stretched image for three crossings.

Bend patterns
~~~~~~~~~~~~~

Bend pattern p (0 to BEND_PATTERNS-1) gives each layer a centre offset c(p, l)
from the key half-strip:

======= === === === === === === =========
pattern l1  l2  l3  l4  l5  l6  bend sign
======= === === === === === === =========
0        0   0   0   0   0   0  0
1       -1  -1   0   0   1   1  0
2        1   1   0   0  -1  -1  1
3       -2  -1   0   0   1   2  0
4        2   1   0   0  -1  -2  1
5       -3  -2  -1   1   2   3  0
6        3   2   1  -1  -2  -3  1
======= === === === === === === =========

Layer l is hit under pattern p at key k when any of half-strips
k + c(p, l) - 1, k + c(p, l) and k + c(p, l) + 1 of layer l is set in the
stretched image. Half-strips outside 0 to 127 read as 0. The layer count
N(p, k) is the number of layers hit (0 to 6).

For each key k, only patterns whose bit in ``pattern_en`` is 1 take part. The
key's count C(k) and pattern P(k) are those of the enabled pattern with the
highest rank R(p, k) = 8 N(p, k) + (6 - p). A lower pattern number (straighter)
therefore wins among equal counts. With no pattern enabled, C(k) = 0 and
P(k) = 0. The key rank is R(k) = 8 C(k) + (6 - P(k)), and 0 when C(k) = 0.

Ghost cancellation
~~~~~~~~~~~~~~~~~~

Key k survives when C(k) is at least ``min_layers`` and at least 1, and when
R(k-1) < R(k) and R(k+1) <= R(k). Ranks beyond keys 0 and 127 are 0. Among a
run of equal ranks the lowest key therefore survives.

New flag
~~~~~~~~

A key is held in a crossing when its count C(k) is at least L = max(``min_layers``,
1) under that crossing's ``min_layers``. Key k is new when none of keys k-1, k
and k+1 was held in the previous accepted crossing (keys beyond the edges, and
every key after a reset, were not held). A muon is therefore new in the first
crossing in which it reaches L layers in this station, however its layers
spread over crossings, and its stretched copies and the later rises of its
count are not new. A segment within one key of a key that another muon held is
not new either. The flag does not suppress a segment. It orders the
selection below and tells the top which segments are new.

Selection
~~~~~~~~~

Of the surviving keys, the two with the highest selection rank
128 new + R(k) are sent, the best as segment 0. Among equal selection ranks the
lower key wins. A new segment therefore takes precedence over stretched copies
of older muons.

Segment word
~~~~~~~~~~~~

======= =======================================
bits    field
======= =======================================
6:0     key half-strip k
9:7     pattern P(k)
12:10   layer count C(k)
13      bend sign of P(k) (table above)
14      new flag
15      0
======= =======================================

``seg_data[15:0]`` is segment 0 and ``seg_data[31:16]`` segment 1.
``seg_valid[i]`` is 1 when segment i exists. A segment that does not exist is
sent as 0.

Partition timing
~~~~~~~~~~~~~~~~

The segments of a crossing are loaded at edge 8 and held until the next
crossing's segments are loaded, at least two cycles. ``seg_first`` is 1 in the
first cycle after each load. ``pattern_en`` and
``min_layers`` are copied at edge 0 of each crossing, so both halves of the
key range use one setting.

Top level
---------

Capture
~~~~~~~

The top takes its crossing phase from the reference station (``CONTROL``
register, station 1 after reset). At the edge that ends a cycle in which the
reference station's ``seg_first`` is accepted (edge 9), the top captures both
segments of all four stations. A station whose bit in the station mask is set
contributes no segment. A station whose marker is one cycle late contributes
the segments of its previous crossing, and one whose marker is one cycle early
those of the same crossing, because a partition holds its segments for two
cycles. In every cycle in which a station's ``seg_first`` differs from that of
the reference station that ``CONTROL`` names in that cycle, that station's bit
in ``STATUS`` is set.

Coordinate conversion
~~~~~~~~~~~~~~~~~~~~~

Coordinate table N (256 words of 32 bits) converts the segments of station N.
A segment reads the word at address 128 sign + key, where sign is segment bit
13 and key bits 6:0. A table is read only for a segment that exists.

======= ==========================================
bits    field
======= ==========================================
11:0    global phi (PHI_BITS)
17:12   theta
21:18   zone mask, bit z for zone z
31:22   not used
======= ==========================================

The phi bin of a segment is phi >> 5 (0 to 127). Bins 80 and above lie outside
the zone images.

Zone images
~~~~~~~~~~~

Each of the four zones has an image of 4 stations by 80 phi bins. Bit
(z, n, b) is set when station n has a segment with zone mask bit z set and
phi bin b. The new image of the zone has bit (z, n, b) set when such a segment
also has its new flag set.

Straightness patterns
~~~~~~~~~~~~~~~~~~~~~

Straightness pattern s gives each station a half width w(s, n) in bins:

======= ========= ========= ========= =========
pattern station 1 station 2 station 3 station 4
======= ========= ========= ========= =========
0       1         0         1         1
1       2         0         2         2
2       4         0         2         4
3       8         0         4         8
======= ========= ========= ========= =========

At zone z and key bin k (0 to 79), station n is hit under pattern s when any
bin from k - w(s, n) to k + w(s, n) of its image row is set; bins outside 0 to
79 read as 0. Only patterns whose bit in ``STRAIGHT_EN`` is 1 take part. The
key's station mask M, station count Q and pattern S are those of the enabled
pattern with the highest rank 4 Q + (3 - s), which is also the key's rank
T(z, k). With no pattern enabled, or Q = 0, T(z, k) = 0. A key is a candidate
when Q is at least 2.

A station of M is new at the key when any bin from k - w(S, n) to k + w(S, n)
of its new image row is set, and old otherwise. The key is fresh, F(z, k) = 1,
when at least one station of M is new. It is new, E(z, k) = 1, when it is
fresh and at most one station of M is old. The selection rank of the key is
U(z, k) = 16 (E(z, k) + F(z, k)) + T(z, k).

A new key is most likely a muon that has not been sent. A fresh key with two
old stations can be a muon whose first stations came alone, or the later
stations of a muon already sent, so it ranks between new keys and the
stretched copies of older muons. Whether a candidate is valid is decided in
the merge, from the segments and slots of the previous crossing (Sent tracks).

Zone ghost cancellation
~~~~~~~~~~~~~~~~~~~~~~~

A candidate at key k survives when T(z, k-1) < T(z, k) and the run of equal
ranks that starts at k ends in a lower rank: with j the first key above k
whose rank differs from T(z, k), T(z, j) < T(z, k). Ranks beyond keys 0 and
79 are taken as 0. Only the lowest key of a run of equal ranks can survive,
and a run that climbs towards a better key is cancelled whatever its length.

A muon matches its neighbouring keys with the wider patterns at lower ranks,
and these ranks form runs that climb towards its own key. A rule that looked
only at the two neighbours would keep the lowest key of each such run (for
example a muon in all four stations at bin 40 leaves runs of equal rank at
keys 36 and 37 and at keys 32 to 35). With the rule above, one muon leaves one
candidate, and a second muon elsewhere in the zone keeps its own.

Best three and merge
~~~~~~~~~~~~~~~~~~~~

Each zone keeps its three surviving candidates of highest selection rank U,
lower key first among equal ranks. A new candidate therefore takes precedence
over a fresh one, and a fresh one over stretched copies of older muons. The
zones choose before the tracks of the previous crossing are known, so U cannot
tell whether a candidate will be valid.

The merge puts the twelve in one order. Candidate d is ahead of c when d is
valid (Sent tracks) and c is not. With both valid, or neither, d is ahead when
it has a higher U, or an equal U and a lower zone number, or an equal U in the
same zone and a lower key.

Candidate c is removed by a candidate d of another zone that is ahead of it
when either of these holds:

* d lies in a neighbouring zone (zone number one higher or lower), and their
  keys are at most one bin apart, or every segment that matches c fits every
  segment that matches d under the widest pattern that ``STRAIGHT_EN``
  enables (Sent tracks defines the fit). Zones 0 and 3 are not neighbours.
* c and d share a segment: for some station, both match a segment of that
  station and take the same one, as Segment match below defines for a slot.

A segment matches a candidate (zone z, key k, pattern s) when it exists, its
zone mask bit z is set and its phi bin b satisfies abs(b - k) <= w(s, n) for
its station n. No pattern is narrower than a lower one at any station, so a
set of segments of different stations fits pairwise under pattern s exactly
when the windows of one key under s hold them all, and the widest enabled
pattern is the one under which one zone would find them as one candidate,
since a zone takes the pattern that holds the most stations. A muon at a zone
boundary whose stations each lie in one zone alone is found by both zones
through different stations, each part under the pattern that its own stations
choose, and the two keys can lie more than one bin apart, because a key is the
lowest of its run. The fit shows that the two candidates are one muon, as one
zone would take them. Two segments of one station more than one bin apart are
two muons, so the fit keeps candidates that match them apart.

All twelve are compared at once, so a removed candidate can still remove
another. The three remaining candidates that stand first in the order become
track slots 0, 1 and 2. Unfilled slots are empty. A candidate that is not
valid therefore never removes or displaces one that is.

Segment match
~~~~~~~~~~~~~

For the candidate of a slot (zone z, key k, pattern s), station n matches
segment i when the segment exists, its zone mask bit z is set and its phi bin
b satisfies abs(b - k) <= w(s, n). The rule applies to every bin, 80 and
above included. When both segments of a station match, the one with the
smaller abs(b - k) is taken, segment 0 on a tie. The segments come from the
same crossing as the candidate.

The track's station mask holds the matched stations, and the segment taken
for a station is its matched segment. The track's phi and theta are those of
the matched segment of the first station in the order 2, 3, 1, 4.

Sent tracks
~~~~~~~~~~~

The top remembers the segments and the slots of the previous captured
crossing. A segment of station a at phi bin b fits one of station c at bin d
under pattern s when abs(b - d) <= 1 for a = c, and abs(b - d) <= w(s, a) +
w(s, c) otherwise.

A segment of a crossing is spent when it is not new and its phi bin differs
by at most one from that of a sent segment of the same station in the previous
captured crossing.

A candidate carries on the muon of a slot of the previous captured crossing
when that slot holds a sent muon, lies in the candidate's zone or a
neighbouring one, and every segment that the candidate takes (Segment match)
fits every segment that the slot takes, under the widest pattern that
``STRAIGHT_EN`` enables for the candidate's crossing.

A candidate is valid when, of the stations of its track, at least one takes a
new segment, at most one takes a spent segment and at least two take segments
that are not spent, and it carries on no muon. A slot is sent as valid when its
candidate is valid. A slot holds a sent muon when it is sent as valid, or when
its candidate takes spent segments in two stations or more, or carries on a
muon. The sent segments of a crossing are its spent segments and those that
its slots holding a sent muon take. A reset of ``clk`` leaves no segment sent
and no slot holding a sent muon. A track that ``TRACKS_OFF`` withholds counts
as sent.

Two spent stations were part of one sent track, so the candidate is taken as
the later stations of that muon. One spent station can be shared with a
neighbouring muon, so two other stations still make a track. A candidate that
carries on a muon holds the stations of that muon that arrive a crossing
later, new or not, in whichever zone they are found: together with the sent
stations they would make one candidate of one zone, under the widest enabled
pattern, as a muon whose stations all arrive in one crossing does. One segment
that does not fit, such as a second segment of a station that the sent slot
takes more than one bin from its own, shows a muon of its own. A slot that
holds a sent muon carries it into the next crossing in the same way, and its
segments are sent, so their copies are spent there. Only the previous
crossing decides, so the candidates of one crossing do not depend on each
other's validity.

A muon is thereby sent once, in the first crossing in which one of its
candidates is valid and finds a slot, whether its stations come in one
crossing or in two, and at a zone boundary as inside one zone. Its track there
holds the stations of the candidate that stands ahead in the merge alone.
These cases are left:

* Inputs that cannot be told from a case that must not be sent. A new muon
  whose candidate also takes two spent stations of an older muon is not sent,
  and neither is one whose candidate's segments all fit a muon sent in the
  previous crossing: its inputs are those of one muon whose stations arrive a
  crossing late. An old segment of another muon within one phi bin of a sent
  segment of the same station is spent too. Two muons of neighbouring zones
  whose segments fit each other under the widest enabled pattern are merged
  into one track, as one zone would take them as one candidate.
* A muon all of whose new segments lie within one key of keys that another
  muon held (New flag) has no new segment, and is not sent.
* The capacity limits. A valid candidate that finds no slot, because three
  valid candidates are ahead of it, is sent in a later crossing only when one
  of its stations is new there. A sent muon is carried into a later crossing
  only by a slot, so when its candidates find no slot there, its stations
  that arrive later are not carried on. A station whose segment the partition
  does not send in one crossing (two other segments rank higher) is no longer
  spent when its segment returns.
* A station whose marker stops repeats its last segments with their new
  flags, so a track that takes such a station can be sent again.

One fault is not mended in this release. A zone keeps three candidates,
chosen by U before their validity is known, so in a zone with more than three
candidates one that would be valid can be left out while a kept one is sent
invalid, and all three slots can go out empty while that muon is lost. The
previous crossing decides its tracks at the edge at which the next crossing's
best three are loaded (physical plan, Pipeline), and one image every two
cycles leaves no cycle between them. Choosing by validity would need every
candidate of a zone to reach the merge with its segment match, or a longer
latency than the 22 cycles allowed. A zone image can hold ten candidates or
more: ``scripts/zone_candidates.py`` finds ten in one image by a search of the
zone rules.

pT assignment
~~~~~~~~~~~~~

The pT of slot j is read from pT table j (1024 words of 8 bits) at the 10-bit
address {class, field}. The class tells which station pairs the phi
differences come from. A difference d(a, b) is phi(b) - phi(a) of the matched
segments of stations a and b.

====================== ===== ============= =============
stations matched       class field 6:3     field 2:0
====================== ===== ============= =============
1, 2, 3, 4             0     D4(d(1, 2))   D3(d(2, 3))
1, 2, 3                1     D4(d(1, 2))   D3(d(2, 3))
1, 2, 4                2     D4(d(1, 2))   D3(d(2, 4))
1, 3, 4                3     D4(d(1, 3))   D3(d(3, 4))
2, 3, 4                4     D4(d(2, 3))   D3(d(3, 4))
====================== ===== ============= =============

Tracks of two stations use class 5 when station 1 is one of them and class 6
otherwise. Their field is {pair, D5(d(a, b))}, with the pair number in bits
6:5: for class 5, 0 for stations 1-2, 1 for 1-3 and 2 for 1-4; for class 6,
0 for 2-3, 1 for 2-4 and 2 for 3-4. Class 7 is not used.

Dw(d) is a w-bit compressed difference: its top bit is 1 when d < 0, and its
other bits hold min(abs(d) >> shift, 2^(w-1) - 1). The shifts and the
resulting steps and saturation points are:

===== ===== ================= ====================================
field shift step              magnitude saturates at abs(d) of
===== ===== ================= ====================================
D4    5     32 units (1 bin)  224 units (7 bins)
D3    6     64 units (2 bins) 192 units (6 bins)
D5    5     32 units (1 bin)  480 units (15 bins)
===== ===== ================= ====================================

The segment match bounds the difference of a two-station track. Its stations
a and b can be at most w(s, a) + w(s, b) bins apart, so with straightness
pattern 3 enabled abs(d) is at most 32 (w(3, a) + w(3, b)) + 31 units. Higher
magnitudes of D5 are never read for that pair.

========== ============== ======================
stations   largest abs(d) largest D5 magnitude
========== ============== ======================
1, 2       287 units      8
1, 3       415 units      12
1, 4       543 units      15 (saturated)
2, 3       159 units      4
2, 4       287 units      8
3, 4       415 units      12
========== ============== ======================

Track word
~~~~~~~~~~

======= ========================
bits    field
======= ========================
7:0     pT
19:8    phi
25:20   theta
29:26   station mask, bit n-1 for station n
31:30   zone
======= ========================

Slot j occupies ``trk_data[32j+31:32j]`` and ``trk_valid[j]``. An empty or
invalid slot is sent as 0.

Withheld tracks
~~~~~~~~~~~~~~~

When ``TRACKS_OFF`` (``CONTROL`` bit 8) is 1 at the edge that loads a
crossing's tracks (edge 22), all three slots of that load are sent empty:
``trk_valid`` is 0 and every bit of ``trk_data`` is 0, the pT byte included.
``trk_first`` is sent as for any other load. The top reads ``TRACKS_OFF`` at
the load and does not copy it at edge 9 like the station mask, so one
load uses one value for all three slots. Capture, coordinate conversion, track
finding and the pT table reads go on as usual, a withheld track's segments
count as sent (Sent tracks), and the first load after ``TRACKS_OFF`` returns to
0 sends its tracks.

``TRACKS_OFF`` is a settings register of the ``clk`` domain. It is written
together with the other fields of ``CONTROL`` by every write of that register,
and a reset of the ``clk`` domain (``rst_n``) clears it, so tracks are sent from
the first crossing after such a reset, even while a table reload on the
``ctl_clk`` side goes on. A reset of the ``ctl_clk`` domain alone
(``ctl_rst_n``) leaves it as it is. Its reset value is 0, so software that does
not know the bit still gets tracks.

Top timing
~~~~~~~~~~

The tracks of a crossing are loaded at edge 22 and held until the next
crossing's tracks are loaded, at least two cycles. ``trk_first`` is 1 in the
first cycle after each load. Crossings that the top did
not capture produce no ``trk_first``. ``STRAIGHT_EN`` and the station mask
are copied at edge 9 of each crossing, so all four zones use one setting. The
reference station is read from ``CONTROL`` in every cycle, so after a write of
``CONTROL`` capture follows the new reference from its next accepted marker.

Latency and throughput
----------------------

==================================== ========== =========
figure                               required   design
==================================== ========== =========
hits in to tracks out (edges)        at most 22 22
cycles per image, sustained          at most 2  2
==================================== ========== =========

Latency counts from the edge that captures the first half of the hits to the
edge after which the tracks stand at the ports. The stages are listed in the
physical plan.

Configuration changes
---------------------

The pattern enables, the minimum layer count, the straightness enables, the
station mask and the reference station are written through the control port
into registers. The pipelines copy the first four once per crossing as stated
above, and capture reads the reference station in every cycle. Every station
therefore finds the segments of a crossing under either the old or the new
value of a setting throughout, never a mixture, and the four zones use one
value. A setting whose write is acknowledged at a ``ctl_clk`` edge is in use
for every crossing that starts 8 ``clk`` cycles or more after that edge. When
the station markers are offset, one capture can combine stations that found
their segments under different values, as the interface document describes
under Configuration write during a crossing.

A write of ``TRACKS_OFF`` is in use 0 ``clk`` cycles after its acknowledge:
every load at a ``clk`` edge after the ``ctl_clk`` edge at which ``ctl_ack``
rises uses the new value. Every load at a ``clk`` edge before the ``ctl_clk`` edge
that samples the write's ``ctl_req`` uses the old value. The loads between these
two edges can use either value, but each of them is whole (all three slots sent
or all three empty), and once a load has used the new value, every later load
does. The window follows from the control crossing: the ``clk`` side writes
``CONTROL`` at the edge at which it raises its acknowledge, and that acknowledge
passes a two-flip-flop synchronizer and the port's own register on ``ctl_clk``
before ``ctl_ack`` rises. At the nominal clocks the write is therefore made at
least two ``ctl_clk`` cycles, about 8 ``clk`` cycles, before the acknowledge.

Reset
-----

Resets, their minimum lengths and their effect on the control port are given
in the interface document. A reset of the ``clk`` domain clears the hit
history, the stretched image, the held keys, the sent segments and every valid
bit, so the first crossing after a reset sees only its own hits.

Changes
-------

======= =============================================================
release change
======= =============================================================
1.0     first release
1.1     field D5 of the pT address takes shift 5 in place of 4
1.2     ``CONTROL`` bit 8 (``TRACKS_OFF``) withholds the tracks of a
        load, and ``INFO`` bits 11:8 (``REVISION``) read 1
2.2     a segment is new only in the first crossing in which its key is
        held; the top ranks new candidates first, removes a candidate
        that shares a segment with one of another zone ahead of it, and
        sends a slot as valid when its key is new
2.3     the top ranks fresh candidates between new ones and stretched
        copies, and sends a slot as valid when its track takes a new
        segment, at most one segment spent by the tracks sent in the
        previous crossing, and two segments that are not spent
2.4     the merge orders valid candidates first and takes two candidates
        of neighbouring zones as one muon when the segments of one lie in
        the windows of the other; a segment that fits a muon sent in the
        previous crossing is spent, new or not
2.5     two candidates of neighbouring zones are one muon when their
        segments fit each other under the widest enabled pattern; a
        candidate whose segments all fit a muon sent in the previous
        crossing, under that pattern, carries it on and is not valid, in
        place of spending each segment that fits under the sent slot's
        pattern; the segments of every slot that holds a sent muon are
        sent
======= =============================================================

At shift 4, D5 steps by 16 phi units and saturates at 240 units (7.5 bins).
Straightness pattern 3 accepts stations 1 and 4 up to 8 bins on each side of
the key, so the two stations of a track can be about 16 bins apart, and every
such track beyond 7.5 bins read the same pT word. At shift 5 the field reaches
15 bins. D4 and D3 are unchanged, and so are the station partition, the ports
and the register map. Only the pT table addresses of classes 5 and 6 change
meaning. The tables are loaded through the control port, and the integration
notes (:doc:`integration`, pT tables) say what table software must change.

Release 1.2 answers the advice of the 1.1 integration notes to discard the
tracks sent while the pT tables are reloaded. The block can now withhold them
itself (Withheld tracks above), and table software must be able to tell which
release it talks to, so ``INFO`` carries ``REVISION``. Releases 1.0 and 1.1
read 0 in those bits, so a part that reads 0 cannot be told apart by register.
Each later metal-only change counts ``REVISION`` up by one. ``TRACKS_OFF``
resets to 0, so software written for 1.1 still gets tracks. The station
partition, the ports and the rest of the register map are unchanged.
