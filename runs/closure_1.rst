Closure findings
================

This record covers the findings on the landed design that needed no layout run of their own:
the partition's feed points, the SRAM views in sign-off, the run table and the equivalence
check's control rule. The global route and the rebudget have records of their own
(``top_route_6``, ``flat_timing_2``), and the interface points are in the interface
description and the testbench.

Partition feed points
---------------------

``seg_signoff_1`` fed the partition along the whole length of its met4 strap pins. In the block
it is fed only where the top's met5 straps cross those pins. ``scripts/partition_feeds.tcl``
reads the top's floorplan, finds every crossing of a met5 supply strap with the partition's met4
pins in each placed instance, maps it into the partition's coordinates, checks that all four
instances are fed alike, and writes ``signoff/seg_finder.feeds.toml`` (153 ``VDD`` and 144
``VSS`` points, 60 um apart along each pin). Sign-off's rebuilt check compares the committed
file with the one that ``make generated`` writes.

============================ ================ ================
figure                       seg_signoff_1    seg_signoff_3
============================ ================ ================
feed                         whole pins       297 points
worst drop, VDD              0.0095%          0.0094% (0.17 mV)
worst drop, VSS              0.0087%          0.0094% (0.17 mV)
============================ ================ ================

The partition draws 8.0 mW, so its met4 straps carry little current between the feed points
60 um apart, and the drop hardly moves. The sum of both levels is in the physical plan.

SRAM views in sign-off
----------------------

Sign-off had read the flow's run-time copy of each SRAM view, with its 0.04 ns address and mask
limit raised to 0.15 ns, as slow, typical and fast view. It now reads the kit's own view as the
typical one, the address and mask pins of the seven tables (143 pins) are listed under
``[[timing.macro_pin]]`` with their reason, and the SDC sets the design's transition limit. The
flow keeps its run-time copy, built by make and never committed.

``top_signoff_3`` then read "143 listed macro pins are held to the SDC's limits in place of
their own" and "paths that touch sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_1kbyte_1rw1r_8x1024_8
are estimates: the timing views are typical only", and passed slack and electrical. The worst
address pin slew, from ``top_signoff_2``, was 0.143 ns at ``u_coord_ram2.u_sram/addr0[6]``
against the flow's 0.15 ns. Sign-off itself holds these pins only to the SDC's 1.5 ns, because
the timer takes no limit on a single pin; the 0.15 ns is the flow's.

Run table
---------

``runs/runs.csv`` wrote 0.00 as the worst setup slack of every run that met timing. Its column
is now ``setup_ns``, the signed worst setup slack, and ``hold_ns`` is signed too. The rows were
filled from the records where they state the figure. ``top_route_1`` states none and reads "-".

Equivalence with the control rule
---------------------------------

CI proved the placed partition with the checker's control rule off, so no netlist was checked
for clock-gate glitches or crossings. With the rule on:

===================================== ===================================================
netlist                               result
===================================== ===================================================
partition, synthesized (``1_synth``)  equivalent, exit 0, in about 3 minutes
partition, after the scan swap,       inconclusive, exit 2: "control-hazard _28974_[2]:q has
before the stitch (``2_floorplan``)   a reader that the golden lacks"
===================================== ===================================================

The swap ties each scan flop's shift input to its own output until the stitch, and the rule
takes that for a new reader of a gated register. CI now runs the synthesized partition with the
rule on, beside the placed one with it off. The top, with two clocks, was not run with it.
