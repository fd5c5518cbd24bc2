Function checks of the settled interface points
===============================================

Run ``bench_2`` ran ``signoff run ... --only lock,design,bench,coverage,mutants,gatesim`` on both
levels with the testbench of commit ``0b2bde9``, which checks the interface points settled after
the release at their exact bounds and models the coordinate write hold at exact edges. The RTL,
constraints and flow are those of ``release_1``; gate-level simulation read the netlists of the
same layouts, built in the working folder at commit ``a2678f3``.

============================ ================ ================
figure                       seg_finder       oshakati_tf
============================ ================ ================
bench                        13 of 13 pass    14 of 14 pass
gate-level simulation        20 of 20 pass    20 of 20 pass
coverage, lines / branches   100% / 100%      100% / 98.7%
mutants, all / control       86.7% / 85%      86.7% / 90%
verdict                      SIGNOFF PARTIAL, 6 passed (the other checks not run)
============================ ================ ================

The partition's control mutant score rose from 80% in ``release_1`` to 85%. The bench runs take
7.0 s at the top, against 4.7 s before. The table port assertion is not among these, since
sign-off's design check takes no bench that reaches inside the design: ``make table-port-check``
runs it, and ``make table-port-check-test`` saw it fire five times on control registers without
the write hold. Bench copies with each reset bound off by one edge failed, and the true bounds
passed; those copies were not kept.
