Run differences_repeat: a complete list of changed registers on every run
=========================================================================

Release 1.1 is built as an ECO whose patch takes the registers that the equivalence checker
finds to differ between the synthesized 1.0 and 1.1 netlists (96 bits of the pT field D5).
One clean `make signoff` of `1ab9687` stopped in that ECO because the list came back with
10,323 of its 10,548 compare points undecided, and the patch script refused it, as it should.
The failed step had left its report in place, so a second `make signoff` took the incomplete
list as up to date and stopped again at once.

Cause
-----

The checker stops its proof at the first difference and then sorts the remaining points in a
diagnosis. The same job on the same two netlists (commit `7c993f2`, inputs from the release
run `release_1_2_repeat`) was run again here by hand, 2.5 to 7 seconds a run:

============================================== ====== ============================================
condition                                      runs   undecided points
============================================== ====== ============================================
idle machine, threads 8 and 1                  10     0 in all
30 busy loops beside it, threads 8             4      0, 0, 0, 10,323
30 busy loops beside it, threads 1             4      552, 10,323, 10,323, 1,946
busy, ``budget_wall_s`` 30 and 7,200           6      10,323, 0, 1,891, 10,323, 2,027, 43
busy, ``budget_steps`` 10^8                    3      10,323 in all
busy, ``search: points``                       3      1,923, 270, 547 (exit 2)
busy, the checker's search budget set to 600 s 7      326, 10,323, 553, 10,323, 0, 2,029, 353
============================================== ====== ============================================

The count follows the load and no job key moves it: the diagnosis has a time share of its own.
The 96 differing points were found in every run; only the proof that no other point differs
was cut short.

Fix
---

The step no longer trusts the diagnosis for completeness. It keeps the points found to differ,
ties those registers' data inputs to 0 in copies of both netlists, and runs the same job again.
Exit 0 proves every other point equal; exit 1 adds the new points and starts another round;
anything else fails. Only after the proof is ``differences.json`` written, and make deletes the
target of any failed recipe, so a failed step leaves nothing that a later make takes as done.
``make LEVEL=oshakati_tf differences-test`` allows no round of proof and must fail with no list
left (it does).

Runs of the step
----------------

Thirty runs of the step on the same netlists, each giving the same 96 registers, proved
complete in one further round (the lists compared by checksum):

=============================================== ====== ======================================= ==========
condition                                       runs   undecided in the first round            time
=============================================== ====== ======================================= ==========
idle, threads 8                                 6      0                                       5.0-5.9 s
idle, threads 1                                 4      0                                       6.6-7.3 s
30 busy loops, threads 8                        7      0 (6 runs), 245                         10-12 s
30 busy loops, threads 1                        7      149, 10,323, 870, 922, 10,323, 992,     12-15 s
                                                       2,007
beside a whole ``make signoff-1.1`` and CI      6      0                                       5.4-8.0 s
(load 8 to 14), threads 8 and 1
=============================================== ====== ======================================= ==========

The step also ran in the release run ``release_1_2_repeat`` (round 0: 0 undecided, round 1:
exit 0) and in the CI run and the ``signoff-1.1`` run of the fold's commit.
