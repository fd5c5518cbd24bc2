Partition sign-off: third whole run
===================================

Run ``seg_signoff_3`` is the whole ``signoff run signoff/seg_finder.toml --record`` on the
partition rebuilt on the rebudgeted ports (``seg_route_3``), with its feed points and generated
budget rows. It took 12 minutes at six jobs and ended::

  SIGNOFF PASS seg_finder: 29 passed; not applicable: frozen, macros, levels, faults, record

The record check wrote 14 figures to ``runs/signoff.csv`` instead of comparing them, since the
budgets had moved them. The bench was the one in the working tree, which already held the
testbench author's new interface checks; the release run (``release_1``) repeats this on the
committed bench.

========================================= ============== ==============
figure                                    seg_signoff_1  seg_signoff_3
========================================= ============== ==============
setup slack, func, ss / tt / ff (ns)      +2.399 / +3.915 / +4.492   +2.389 / +4.157 / +4.554
hold slack, func, ff (ns)                 +0.072         +0.084
setup / hold slack, shift (ns)            +24.43 / +0.072            +23.36 / +0.084
clock latency, skew at ss (ns)            2.09, -        2.159, 0.083
IR drop, VDD / VSS                        0.0095% / 0.0087%          0.0094% / 0.0094%
mutants, all and control                  under the bar  86.7% / 85%
synthesized cells                         22,471         22,488
========================================= ============== ==============
