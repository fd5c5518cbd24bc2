Global routing without overflow
===============================

Runs ``top_route_6`` to ``top_route_8`` rebuilt the top on the rebudgeted partition until its
global route ended with no gcell edge over capacity. Before, every top route (``top_route_5``
and earlier) left 5 to 14 edges over capacity, which detailed routing then cleared. The
partition's route had ended clean after the flow's repairs, but its incremental reroute left up
to 16 tracks over capacity in between.

Cause
-----

The congestion reports of the final global route named three places.

- Under the pT tables (x 440 to 500 um and 1,035 to 1,055 um, y 1,925 to 2,028 um). The
  control read-back, which gathers the write-port data of all seven tables, sat under the west
  pT table, where the control pins on the west edge pull it; the pT read address, shared by the
  three tables, ran east and west along the bottom of the row; and the tables' write-port pins
  face south into the same cells.
- In the channel over the partitions, under the east coordinate tables (x 1,400 to 2,046 um,
  y 1,048 to 1,062 um). With every chain output on the east edge and every input on the west,
  the chains of the west partitions crossed the die in that channel.
- Along the north edge of ``u_seg4`` (x 1,828 to 1,966 um, y 1,035 to 1,042 um), after the
  first two were fixed. Two nets from its north pins (``seg_data[6]`` and ``min_layers[1]``) ran
  along the one met5 track that the grid's straps leave in the row of gcells that holds the
  pins, a row that is almost all partition. Capacity 1, use 2, on 20 edges.

The flow's own repairs at global route also route only the nets that they touch, and left a few
edges over capacity where a full route of the same placement found none.

Fixes
-----

- Each partition's chain ports sit on the nearer side edge (ports 0 to 29 west, 30 to 59 east);
  the floorplan check holds the new sides.
- The rows are cut for a 20 um strip under the pT row, and global placement is held to 50% in
  an 80 um band below it (a soft partial blockage, removed after global placement since DEF
  readers take none).
- The end-of-route hook takes the horizontal capacity out of the gcells over the partitions, up
  to the row boundary above their edge, routes every net again, alternates with the antenna
  repair until a full route has neither overflow nor an antenna violation, and stops the flow
  otherwise.
- The top's placement density went from 0.60 to 0.55, which removed three edges left in the
  centre of the zone logic (x 980 to 1,042 um, y 1,476 to 1,587 um).

A first try that moved the control port between the west coordinate tables made it far worse
(655 edges, 1,029 tracks): the pins did not fit the 64 um gap. A routing obstruction along the
partitions' edges on met1 and met3 changed nothing, because the track in question was on met5.
A region adjustment over the partition's own outline changed nothing either, because it covers
only gcells wholly inside it; the hook now extends it to the row boundary.

Result
------

=============================================== ============== ==============
figure                                          top_route_5    top_route_8
=============================================== ============== ==============
edges over capacity, first global route         5              0
edges over capacity before detailed routing     14             0 (2 rounds)
partition, edges before detailed routing        16 (reroute)   0 (4 rounds)
setup slack, func, ss, sign-off (ns)            +0.967         +1.447
hold slack, ff, sign-off (ns)                   +0.090         +0.052
nets repaired by the ECO stage                  some           none
=============================================== ============== ==============

Sign-off of ``top_route_8`` (``top_signoff_3``) passed every layout and timing check. The strip
and band cost no timing: the control read-back and pT logic moved down by up to 100 um.
