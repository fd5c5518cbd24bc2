Runs top_budget_1 to top_budget_4: the top built to honour the partition's budgets
==================================================================================

Release 2.1 keeps the partition of 2.0 and builds the top again from its clock tree on. The
top's flow now times each partition instance twice: by its real timing view, as before, and by a
budgeted model of it in scenes of their own, ``budget_slow`` and ``budget_fast`` (physical plan,
Port budgets). The synthesis, floorplan and placement of the top are byte-equal to those of 2.0
in every run below, since nothing before the clock tree changed. Each run was judged by the
flow's scenes and, once routed, by the port budget check on sign-off's extraction.

top_budget_1: the first model
-----------------------------

The first model set each check and arc from the budget, the partition's insertion (1.905 ns at
ss, 0.729 ns at ff) and the period alone. Behind the tree, before repair::

  Scene slow before repair: setup 0.609 ns, hold -0.141 ns
  Scene budget_slow before repair: setup -2.592 ns, hold -0.141 ns

The repair brought ``u_seg4/min_layers[1]`` from -2.592 ns to meet its budget, but stopped at
-0.139 ns on the hit pins, which one port buffer drives from the top's pins, and left every other
path with little more: the real setup slack fell from +0.609 to +0.047 ns. The model counted the
instance's clock pin with the top's early derate for setup and late derate for hold, where the
budgets count from the mean of the two, which made it about 0.15 ns too strict at ss.

top_budget_2: the clock pin counted at its mean
-----------------------------------------------

The model now gives back the derates' share of the clock pin's planned latency (3.0 ns at ss, 1.1
ns at ff). Behind the tree every scene met (real +0.433 ns, budget +0.015 ns). In the routed ECO,
the budget scenes read hold misses of up to -0.744 ns on ``u_seg4/scan_in[9]`` that the corners'
own scenes did not: a corner's parasitics had reached only the corner's own scene, so the budget
scenes timed routed wires as ideal, and the ECO added hold buffers for them. The ECO now reads
each corner's extracted parasitics into its budget scene as well.

top_budget_3: sign-off's wires in every scene
---------------------------------------------

With the parasitics in place the budget scenes agreed with the corners on every arrival. The port
budget check on the routed layout failed on one pin::

  Port budgets: FAIL func control input max, corner slow, u_seg2: 1 of 7 pins over budget, worst margin -0.021 ns at pattern_en[2]

The flow's model had passed that pin with +0.198 ns. Between the control registers and a partition
the two clock paths share the trunk, and the timer gave back 0.272 ns of derate on it, where the
budgets count the late launch against the mean capture. Groups that run between the top's
registers and the partitions (all but the hits, which come from the top's ports) are now held to
the derates' difference on the pin's planned latency more: 0.30 ns at ss, 0.11 ns at ff. With
that, the repair again stopped near 0 ns on the hit pins, and the real setup slack was +0.144 ns
behind the tree and +0.695 ns after the routed ECO.

top_budget_4: the layout of release 2.1
---------------------------------------

Setup is now repaired towards 0.8 ns in every scene, so that the hit pins, which stay near 0 ns,
no longer set the aim for the rest::

  Scene slow after repair: setup 0.208 ns, hold 0.388 ns
  Scene budget_slow after repair: setup -0.025 ns, hold 0.074 ns
  ECO after: scene slow, setup 1.228 ns, hold 0.398 ns
  ECO after: scene fast, setup 4.191 ns, hold 0.088 ns
  ECO after: scene budget_slow, setup -0.023 ns, hold 0.156 ns
  ECO after: scene budget_fast, setup 0.464 ns, hold 0.088 ns
  PORT BUDGETS PASS: func shift
  FLAT TIMING PASS: func shift

The global route left 12 gcell edges over the capacity that the layer adjustments leave, each
with free tracks, and detailed routing ended clean. The port budget check on this layout (least
margin of each group over the four instances and three corners):

========= ====== ==== ======= ======= ============ ======= ==============
group     dir    side budget  seen    worst at     corner  margin
========= ====== ==== ======= ======= ============ ======= ==============
hits      input  max  5.7     5.575   ``u_seg2``   ss      +0.125
hits      input  min  -0.15   -0.124  ``u_seg4``   ss      +0.026
segments  output max  7.35    5.704   ``u_seg2``   ss      +1.646
segments  output min  0.1     0.576   ``u_seg3``   ff      +0.476
control   input  max  2.2     2.098   ``u_seg4``   ss      +0.102
control   input  min  0.15    0.247   ``u_seg4``   ff      +0.097
========= ====== ==== ======= ======= ============ ======= ==============

Shift mode passes with 2.870 ns or more on every maximum and 0.054 ns or more on every minimum.
Flat timing gives +1.228 ns setup and +0.089 ns hold in function mode (+3.433 and +0.190 ns at tt)
and +10.522 and +0.089 ns in shift mode. Insertion is 5.028 to 5.455 ns at ss, and skew 0.406,
0.202 and 0.150 ns at ss, tt and ff. The tree has 443 cells, every one a clock buffer or inverter
of size 2 to 16 or one of the three delay stages, against 607 of mostly general buffers in 2.0.

What is left: in the flow's model the hit pins stay 0.023 ns short of their budget at ss. The
model counts the hits' input delay from the mean clock arrival at the top's own registers, as the
top's constraints do, while the flat check counts it over every register of the block, the
partitions' included, which is about 0.1 ns earlier. The flat check, which decides, passes the
hits with +0.125 ns.
