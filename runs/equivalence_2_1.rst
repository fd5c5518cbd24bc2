Run equivalence_2_1: the routed top of 2.1 against that of 2.0
===============================================================

Release 2.1 keeps the RTL of 2.0 and builds the top again from its clock tree on, so every
register of the two routed tops corresponds by name. ``make release-2-1-equivalence`` (commit
b716ed7) first exported release 2.0's commit ``d769085`` into ``build/release_2_0/tree`` and built
both its levels there (``make release-2-0-layouts``, 8 minutes). Their routed DEFs equal those of
run ``release_2_0_head`` byte for byte::

  05d864ed82dab9224974c173904f045df559a3478c19dab7922c662e529cea9d  top 6_final.def
  7afc6f17ed374219b118ebb09c5ccb3e5438d3a4a602d8893dce5c9d9f4ee956  partition 6_final.def

It then rebuilt both levels of 2.1 (``make layouts``, whose routed top equals that of run
``top_budget_4``, DEF SHA-256 ``4123d1b5...``) and ran the equivalence checker on the two routed
top netlists, with the partition and the SRAMs compared at their pins through their timing
views, ``scan_en`` held at 0 and the scan outputs taken off both sides::

  eqcheck exit 0 (EQUIVALENT): 16516 points compared, 16516 equal, 0 unequal, 0 undecided, 3596 registers paired (1.9 s)
  RELEASE 2.1 EQUIVALENCE PASS: the routed top equals release 2.0's, every register paired

The two netlists differ in their clock tree, hold and repair cells, which the checker proves
change no register's next state and no output. ``make release-2-1-equivalence-test`` inverts the
data input of ``u_zone_path.u_track_out.field[5]`` in a copy of the 2.1 netlist, and the checker
then ends with exit 1 and names that register::

  differs: u_zone_path.u_track_out.field[5]$_DFF_P_:data
  RELEASE 2.1 EQUIVALENCE TEST PASS: eqcheck exit 1 at the planted register

The proof holds with ``scan_en`` at 0 only. Shift mode rests on the scan shift check through all
72 chains, which runs on the routed layouts in every ``make signoff``. ``make signoff-2.0``, the
whole sign-off of the exported 2.0 tree, was not run here.
