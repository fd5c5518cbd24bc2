Release 1.2 metal-only ECO
==========================

Release 1.2 adds TRACKS_OFF (``CONTROL`` bit 8) and REVISION (``INFO`` bits 11:8, value 1) to
the final 1.1 top by a change of metal and vias alone. The RTL change is ``eco/1.2/rtl.patch``:
a settings register in ``ctl_regs`` written with ``CONTROL``, a mask of each slot's valid in
``track_out``, and the read-back of bit 8. The layout stage is ``eco/1.2/layout.tcl``, run by
``make LEVEL=oshakati_tf metal-eco`` on the final database of release 1.1, which make rebuilds
from committed files. The figures below come from that stage at commit ``a5622c6``, the stage
that run ``release_1_2`` repeats.

Logic on the spares
-------------------

The stage works out the functions that the new logic reads by simulation of the 1.1 layout
(``scripts/spare_nets.py`` with ``eco/1.2/functions.txt``). Each function is given in the
layout's own terms, such as the settings load, ``reset & (request_addr[1:0] == 0)``, and every
net that carries it, or its inverse, is listed. The stage joins each spare input to the
nearest such net that reaches no SRAM or partition pin. ``equiv`` proves the result against
the synthesized 1.2 RTL.

* TRACKS_OFF register: a spare ``dfxtp_2`` clocked from the leaf net of the settings clock gate
  (``clknet_leaf_0__00445_``), which clocks the 16 settings registers. Its data is
  ``settings_load & write_data[8] | settings_hold & TRACKS_OFF`` (``a22oi`` and ``inv``), the
  same load, hold and synchronous reset as ``CONTROL``'s other fields behind the same gate.
* Scan: a spare ``mux2`` in front of the flop selects the chain on ``scan_en``. The flop sits
  between ``reference_station[1]`` and ``reference_station[0]`` on the chain of ``scan_in[65]``,
  a ``clk`` chain of 363 flops before and 364 after.
* Valid masks: each slot's valid enters the track output through one ``and2`` with the reset,
  whose output clears the slot's valid, fields and pT byte. That gate takes
  ``nor2(reset_n', TRACKS_OFF)``, the reset masked by TRACKS_OFF, in place of the reset. A spare
  ``buf_4`` carries TRACKS_OFF from the control registers to the three masks.
* Read-back of bit 8: the register side, 0 in 1.1, becomes
  ``control_select & TRACKS_OFF | info_select`` (``o21ai`` with an ``inv``, and a ``buf_4`` that
  carries it 370 um to the read-back register). It joins the hold
  term of the read-back register's logic (the ``a22oi`` ``_29873_``, whose A1 and A2 both take
  ``hold & q | register_read & term``), so the table data keeps its gates. The select sits by
  the address decode, because the decode's ``nand3_1`` also drives the read-back of bits 0 to 7:
  a first try that put it by the read-back register loaded that gate with 560 um of wire and
  took the top's worst setup from +1.428 ns to +0.604 ns.

======================================= ============================= ========== ===========================
function                                spare                         cluster    place (um), distance (um)
======================================= ============================= ========== ===========================
TRACKS_OFF register                     spare_control_3_dfxtp_2_0     control_3  (508.1, 1910.8), 222.9
TRACKS_OFF scan select                  spare_control_3_mux2_2_1      control_3  (511.3, 1905.4), 8.7
TRACKS_OFF write select                 spare_control_3_a22oi_2_0     control_3  (506.5, 1908.1), 4.3
TRACKS_OFF write polarity               spare_control_3_inv_2_3       control_3  (503.5, 1908.1), 3.0
TRACKS_OFF to the track output          spare_zone_7_buf_4_1          zone_7     (1019.4, 1856.4), 273.2
valid mask of slot 0                    spare_track_1_nor2_2_2        track_1    (1028.8, 2006.0), 119.0
valid mask of slot 1                    spare_track_2_nor2_2_2        track_2    (1278.6, 2000.6), 175.4
valid mask of slot 2                    spare_track_2_nor2_2_1        track_2    (1277.7, 2003.3), 153.1
read-back select of bit 8               spare_control_3_o21ai_2_1     control_3  (501.6, 1899.9), 119.2
read-back select to its register        spare_control_3_buf_4_1       control_3  (501.4, 1894.5), 5.7
TRACKS_OFF inverse for the read-back    spare_control_3_inv_2_2       control_3  (502.1, 1908.1), 8.6
read-back term of bit 8                 spare_control_2_a22oi_2_0     control_2  (232.8, 2003.3), 32.3
read-back term polarity                 spare_control_2_inv_2_1       control_2  (229.8, 2003.3), 3.0
======================================= ============================= ========== ===========================

The distance is from the spare to the middle of the pins it joins. The stage writes this table
as ``5_9_eco_spares.txt``. The spares left in each cluster are listed in the physical plan,
Spare gates.

Nets and routing
----------------

The stage changed the pins of 32 nets: the 13 spares' new nets, the tie nets of the four
clusters that gave spares, and the existing nets that gained or lost a pin. Each of them lost its
wires and was routed again, first on the global grid in one incremental session, then in
detail. Sign-off's frozen check counts more nets rerouted (see the release record), because the
router moved some neighbours' wires to make way.

* Detailed route: one route, 15 violations after the first iteration, then 4, 3 and 0.
* Antennas: the global router found 3 antenna violations and mended them with 3 layer jumps on
  3 nets (``-bridge_antennas``, no diode). ``check_antennas`` then found 0, and ``check_drc``
  found 0.
* Cells: 0 added, 0 removed, 0 resized, 0 moved, fill included (the stage's own count and
  sign-off's frozen figures).
* Stage time: 137 s at 8 threads, of which 68 s timed the 1.1 layout and about 65 s the result.
  The edits and routing took 4 s.

Timing
------

The stage times every mode and corner as sign-off does (``flow/common/signoff_timing.tcl``),
before and after. Worst setup / hold in ns:

====== ============= ================= =================
mode   corner        1.1 (before)      1.2 (after)
====== ============= ================= =================
func   ss_100C_1v60  +1.428 / +0.321   +1.428 / +0.321
func   tt_025C_1v80  +3.333 / +0.126   +3.333 / +0.126
func   ff_n40C_1v95  +4.218 / +0.052   +4.218 / +0.052
shift  ss_100C_1v60  +9.617 / +0.321   +9.616 / +0.321
shift  tt_025C_1v80  +11.119 / +0.126  +11.119 / +0.126
shift  ff_n40C_1v95  +11.649 / +0.052  +11.648 / +0.052
====== ============= ================= =================

Flat across both levels with the project's flat check, which now extracts as sign-off does
(``flat_timing_3``), 1.1 against 1.2: func +1.428 / +0.321 at slow and +4.218 / +0.052 at fast
for both; shift +9.617 / +0.321 and +11.649 / +0.052 for 1.1. The 1.2 flat figures are those of
the release run.

The pT clearing gates and read-back bit 8 take table data after the falling edge, so their
setup slack is that of a half cycle. Worst setup slack at the pT registers' D pins and at the D
pin of read-back bit 8, in func mode:

=========================== ============= ============= =============
path                        ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=========================== ============= ============= =============
pT clearing gates, 1.1      +3.179        +4.212        +4.651
pT clearing gates, 1.2      +3.179        +4.212        +4.651
read-back bit 8, 1.1        +2.067        +3.634        +4.315
read-back bit 8, 1.2        +2.066        +3.635        +4.315
=========================== ============= ============= =============

The new register:

* Clock arrival at its clock pin, from the own clock check: see the release run record.
* Shift hold on the arc into it (``reference_station[1]`` through the scan select): +0.427 ns at
  ff, +0.729 at tt, +1.559 at ss.
* Shift hold on the arc out of it (to ``reference_station[0]/SCD``): +0.424 ns at ff, +0.666 at
  tt, +1.325 at ss.

First sign-off
--------------

The first whole sign-off of the 1.2 top (commit ``efce596``, stage as above without the buffer)
failed ``electrical``:

.. code-block:: text

  fail slew/func/ss_100C_1v60: 2 pins over; worst spare_control_2_a22oi_2_0/B2 1.607 ns
    (at most 1.5), spare_control_3_o21ai_2_1/Y 1.605 ns (at most 1.499)
  fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_control_3_o21ai_2_1/Y 89.23 fF
    (at most 82.41)

The read-back select's ``o21ai_2`` drove 370 um of wire to the read-back register. The stage had
not counted slew and load, as the 1.1 stage does. A spare ``buf_4`` beside the select now drives
that net, and the stage counts slew, load and fanout misses in the main session with the
extracted parasitics; it found none before or after. Timing moved by at most 2 ps. That run's
``lvs`` and ``levels`` failed only because the partition's own sign-off had not run in that build
folder first, as ``make signoff`` runs it, and its power figure left out the partitions for the
same reason.

Failing result
--------------

A stage that finds its result failing stops with a failure and writes no database; the 1.1 stage
now does the same. ``make LEVEL=oshakati_tf metal-eco-test`` runs the 1.2 stage asking for 2 ns
of setup slack, which the 1.1 top does not have, and passes only when the stage stops and
leaves no database.

Not checked
-----------

The 1.1 stage's stop was not run on a failing input, since its repairs would first try to mend
one. No metal-only change had been made on these spares before, so the clusters' ties and
routing space are judged by this change alone.
