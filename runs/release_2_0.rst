Run release_2_0: release 2.0 signed off, with release 1.2 beside it
==================================================================

Release 2.0 was built from committed files in a clone of the repository on the build machine
with ``make signoff SIGNOFF_FLAGS=--record`` at commit 29e2144 (run ``release_2_0_record``:
SIGNOFF PASS for ``seg_finder``, 28 checks passed, and for ``oshakati_tf``, 29 passed; the record
written). Commit d769085 adds only those recorded figures. In the same clone, updated to
d769085, ``make signoff SIGNOFF_FLAGS=--release`` (run ``release_2_0``) found every layout up to
date, since no input of a stage had changed, and signed off the same files with the release bars:

::

  SIGNOFF PASS seg_finder: 29 passed; not applicable: lock, frozen, macros, levels, faults
  SIGNOFF PASS oshakati_tf: 30 passed; not applicable: lock, frozen, rebuilt, faults
  MAKE SIGNOFF PASS: both levels signed off, own checks passed, views built

The record check passed at both levels against the committed ``runs/signoff.csv``. The own
checks passed on the release layouts: scan shift through 15 chains of the partition and all 72
of the top, four-state reset, clock insertion and flat timing in both modes. Lock is not
applicable in such a clone, since no lock stands beside it. The run took 38 minutes.

Both levels' layouts are byte-equal to those of the build machine's own tree at 29e2144, on which
the own checks also ran separately (flat timing +1.598 ns setup and +0.091 ns hold in function
mode, +10.505 / +0.052 ns in shift mode). CI passed at 29e2144 in 927 s.

An earlier run of the same kind at 593ebb7 (run ``recovery_8``) failed the ``electrical`` check
of both levels on unbuffered ports; commits cd7d919 and 29e2144 fixed that. A first try of the
release run with ``--release --record`` together was refused by sign-off, which records only in
a run of its own.

Figures of 1.2 come from run ``release_1_2_repeat`` (commit 7c993f2).

============================================= ================= =================
figure                                        1.2               2.0
============================================= ================= =================
partition setup / hold (ns)                   +2.389 / +0.084   +1.893 / +0.097
top setup / hold (ns)                         +1.427 / +0.052   +1.599 / +0.052
top shift setup / hold (ns)                   +9.616 / +0.052   +10.505 / +0.052
flat setup / hold, function mode (ns)         +1.428 / +0.052   +1.598 / +0.091
insertion at ss, flat (ns)                    4.882 to 5.361    5.089 to 5.490
skew at ss / tt / ff, flat (ns)               0.456 / 0.235 /   0.382 / 0.227 /
                                              0.156             0.157
mean clock arrival at ss, top (ns)            5.01              5.10
partition die (um)                            502.78 x 1,003.68 489.90 x 976.48
top die (um)                                  2,092.08 x        2,040.56 x
                                              2,551.36          2,521.44
static IR drop, top                           0.74%             0.22%
partition power_mw                            8.035             5.728
top power_mw (macros and partitions in)       113.401           94.616
standard-cell power of both levels (mW)       50.005            31.219 (-37.6%)
partition placed cells, spares out            24,506            20,707 (-15.5%)
top placed cells, spares out                  38,807            34,093 (-12.1%)
synthesized cells, partition / top            22,488 / 32,092   18,728 / 27,861
mutants caught, partition / top               96.7% / 93.3%     90% / 86.7%
============================================= ================= =================

The top's ``macro_power_mw`` holds the SRAMs' power from their view, the 6.0 mW per SRAM that the
limits add, and four times the partition; no SRAM clock is gated in 2.0, so the SRAM term is the
same in both releases and stays out of the standard-cell figure (design review, P2).

What each action gained, as far as the runs tell them apart (runs ``recovery_2`` to
``recovery_8``; the actions were built one on another, so these are the steps, not independent
gains):

- R1 and R2: the top's hit repeaters and hold cells went (2,232 cells on the 1.2 RTL), one
  buffer a hit pin stays; in the partition one delay cell a hit at its pin is the port buffer and
  the hold padding. The partition's hold and delay cells are 418 in 2.0, 385 of them these delay
  cells, against 371 delay and hold cells and 317 hit port buffers in 1.2.
- R3 and R5: synthesized cells 22,488 to 18,728 in the partition and 31,738 to 27,861 at the top
  (with 1.2's synthesis effort, the top's baseline at the 2.0 flow); the partition's sequential
  power 4.079 to 1.669 mW and its clock power 2.561 to 1.166 mW.
- R4: 704 cells of the partition's synthesis on the 1.2 RTL (3.1%).
- Scan enable tree: about 430 cells in the partition.
- R6: nothing kept; three trials did not route.
- R7: spares added, 330 in the partition; the top keeps 460.

Spares: the partition's 330 in 15 clusters over its five units and the top's 460 in 20 clusters
are all unused.

The tables below were generated by ``scripts/recovery_tables.py`` from the sign-off outputs of
run ``release_1_2_repeat`` and of run ``release_2_0``.

Placed cells by kind
~~~~~~~~~~~~~~~~~~~~

=================================== ============== ====== =============== =============== ====== ===============
kind                                seg_finder 1.2    2.0          change oshakati_tf 1.2    2.0          change
=================================== ============== ====== =============== =============== ====== ===============
logic from synthesis                        17,268 13,413          -3,855          27,021 23,548          -3,473
logic rebuilt by repair (remap)                125    228            +103           1,156    989            -167
logic of the 1.1 ECO (eco_1_1_cell)              0      0              +0             359      0            -359
scan enable buffers                              0    170            +170             346    345              -1
registers (scan flops)                       5,056  5,058              +2           4,076  3,509            -567
repair buffers and inverters                   928    969             +41           5,304  5,025            -279
hold and delay cells                           371    418             +47              69     19             -50
clock tree buffers and inverters               473    425             -48             420    607            +187
clock gates                                      6      8              +2              19     27              +8
spares                                           0    330            +330             460    460              +0
antenna diodes                                 279     18            -261              37     24             -13
placed cells (sign-off's count)             24,506 21,037          -3,469          39,267 34,553          -4,714
placed cells, spares taken out              24,506 20,707 -3,799 (-15.5%)          38,807 34,093 -4,714 (-12.1%)
=================================== ============== ====== =============== =============== ====== ===============

Power by kind on the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ============== ===== ====== =============== ===== ======
kind, mW       seg_finder 1.2   2.0 change oshakati_tf 1.2   2.0 change
============== ============== ===== ====== =============== ===== ======
clock                   2.561 1.166 -1.395           4.282 3.875 -0.407
sequential              4.079 1.669 -2.410           4.718 3.106 -1.612
combinational           1.395 2.892 +1.497           8.863 1.328 -7.535
standard cells          8.035 5.728 -2.308          17.863 8.309 -9.554
============== ============== ===== ====== =============== ===== ======

Cells by unit at synthesis, seg_finder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ====== ====== ======
unit                     1.2    2.0 change
===================== ====== ====== ======
u_hit_capture            782    783     +1
u_hit_stretch          5,054  3,909 -1,145
u_pattern_match        6,163  3,818 -2,345
u_ghost_cancel         5,328  5,006   -322
u_seg_select           5,126  5,185    +59
seg_finder, own logic     35     27     -8
standard cells        22,488 18,728 -3,760
===================== ====== ====== ======

Placed cells and power by unit, seg_finder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ========== ========== ====== ======
unit                  placed 1.2 placed 2.0 mW 1.2 mW 2.0
===================== ========== ========== ====== ======
u_hit_capture              1,575      1,621  1.529  3.044
u_hit_stretch              5,386      4,305  0.147  0.144
u_pattern_match            6,236      3,996  1.318  1.967
u_ghost_cancel             5,470      5,160  2.036  0.058
u_seg_select               5,210      5,344  1.218  0.200
seg_finder, own logic        350        263  1.788  0.314
spares                         0        330  0.000  0.000
physical                     279         18  0.000  0.000
total                     24,506     21,037  8.035  5.728
===================== ========== ========== ====== ======

Cells by unit at synthesis, oshakati_tf
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================= ====== ====== ======
unit                         1.2    2.0 change
========================= ====== ====== ======
u_rst_sync                     2      3     +1
u_ctl_rst_sync                 3      3     +0
u_coord_lut1                  77     78     +1
u_coord_lut2                  77     79     +2
u_coord_lut3                  77     78     +1
u_coord_lut4                  77     78     +1
u_zone_path                  965    965     +0
u_zone_path.u_zone_image   4,263  2,162 -2,101
u_zone_path.u_zone_match  12,540 10,929 -1,611
u_zone_path.u_zone_select  6,345  6,388    +43
u_zone_path.u_zone_merge   3,980  3,492   -488
u_zone_path.u_pt_assign    2,726  2,684    -42
u_zone_path.u_track_out      208    208     +0
u_ctl_port                   138    140     +2
u_ctl_bridge                  17     17     +0
u_ctl_regs                   376    341    -35
oshakati_tf, own logic        44     44     +0
between units                177    172     -5
standard cells            32,092 27,861 -4,231
========================= ====== ====== ======

Placed cells and power by unit, oshakati_tf
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================= ========== ========== ====== ======
unit                      placed 1.2 placed 2.0 mW 1.2 mW 2.0
========================= ========== ========== ====== ======
u_rst_sync                         2          3  0.006  0.006
u_ctl_rst_sync                     4          3  0.002  0.002
u_seg1                           509        407  2.170  0.299
u_seg2                           522        413  2.187  0.298
u_seg3                           520        413  2.165  0.292
u_seg4                           518        407  2.182  0.297
u_coord_lut1                     158        181  0.116  0.015
u_coord_lut2                     157        151  0.092  0.014
u_coord_lut3                     153        169  0.091  0.024
u_coord_lut4                     163        177  0.112  0.032
u_coord_ram1                     144        140  0.035  0.023
u_coord_ram2                      90         79  0.023  0.014
u_coord_ram3                     117        145  0.045  0.033
u_coord_ram4                     174        170  0.050  0.036
u_zone_path                    1,137      1,098  0.085  0.114
u_zone_path.u_zone_image       4,402      2,541  0.118  0.062
u_zone_path.u_zone_match      13,122     11,247  2.258  2.347
u_zone_path.u_zone_select      7,026      6,809  1.141  1.190
u_zone_path.u_zone_merge       4,006      3,669  0.818  0.047
u_zone_path.u_pt_assign        3,592      2,917  0.836  0.046
u_zone_path.u_track_out          272        348  0.017  0.021
u_pt_ram0                         68         91  0.023  0.012
u_pt_ram1                         71        101  0.034  0.072
u_pt_ram2                         75        110  0.043  0.028
u_ctl_port                       208        202  0.099  0.114
u_ctl_bridge                      25         17  0.023  0.022
u_ctl_regs                       726      1,040  0.247  0.089
oshakati_tf, own logic           707        747  2.842  2.732
between units                    102        274  0.004  0.028
spares                           460        460  0.000  0.000
physical                          37         24  0.000  0.000
total                         39,267     34,553 17.863  8.309
========================= ========== ========== ====== ======

Standard-cell power
~~~~~~~~~~~~~~~~~~~

====================================== ====== ====== ======
figure                                    1.2    2.0 change
====================================== ====== ====== ======
standard-cell power of both levels, mW 50.005 31.220 -37.6%
====================================== ====== ====== ======

