Design review
=============

The plan was reviewed twice before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below comes
with a failing case worked through the plan. The plan, the specification
(:doc:`specification`) and the interface (:doc:`interface`) carry the fixes.
The last column names the test or run that shows each fix, and its state at
the commit named in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The stretch keeps a hit for three crossings, so one six-layer muon in
       crossing 10 gives a segment in crossings 10, 11 and 12, and two old
       copies can push a new four-layer muon out of the best two in
       crossing 12.
     - high
     - The partition sends the best two of the stretched image every
       crossing, ranked with a new flag first, so a new segment beats stretched
       copies. A track is sent only when one of its segments is new, so a
       muon gives one track. (The plan's suppressing rule was replaced after
       the second review, case S1.)
     - Bench: ``test=review`` one muon gives one track; muons a, b, c in
       consecutive crossings, c sent in its own crossing.
   * - R2
     - The segment match at edge 19 saw the coordinates of a later crossing
       while matching tracks of an earlier one.
     - high
     - A segment delay line beside the zone pipeline carries each crossing's
       converted segments to the segment match.
     - Bench: ``test=workload`` a different track in every crossing, every
       track checked against the model.
   * - R3
     - The coordinate capture register, the key results of keys 0 to 63 and
       the best three of zones 0 and 1 were overwritten before use.
     - medium
     - Two capture banks per coordinate table, a held half of the key
       results, a held best three of zones 0 and 1, each clock gated.
     - Bench: ``test=workload`` two segments in every station in every
       crossing, muons on both sides of keys 63 and 64 and in all four zones.
   * - R4
     - The SRAM pins do not face where the plan placed them. Port 1 read data
       leaves the top edge and address pins lie on three edges.
     - medium
     - Orientation from the pin map: each column's pair faces each other
       (R0 below, MX above), pT tables R0 with the track strip north.
     - Floorplan check in CI (macro orientation, pin sides); placed timing of
       the SRAM paths.
   * - R5
     - A track of stations 1 and 2 and one of stations 3 and 4 with the same
       phi difference read the same pT word.
     - medium
     - A 3-bit track class in the pT address, with the station pairs fixed
       for each station mask.
     - Bench: ``test=classes`` tracks of every class, distinct table contents
       per class.
   * - L1
     - One coordinate word is read in two cycles running. A write held for one
       cycle meets the second read and returns undefined data.
     - high
     - Replaced by the rule of case S4: a write is held at each edge at which
       port 1 reads the same word.
     - Bench: ``test=collide`` a write to the word in each cycle of the
       sequence; outcome as stated in the interface document.
   * - L2
     - A synchronous reset did not reach flip-flops behind a closed clock gate,
       and nothing cleared the hit history, so the first image after reset read
       as fully hit.
     - high
     - Clock gates open during reset; reset clears the history, the stretched
       image, the previous counts and every valid bit.
     - Gate-level runs from all ones (sign-off); four-state run with no unknown
       control output after reset; bench ``test=reset`` reset in
       mid-traffic.
   * - L3
     - A configuration write between the two halves of a crossing gave keys
       0 to 63 and 64 to 127 (or zones 0 and 1 against 2 and 3) different
       settings.
     - medium
     - Each pipeline copies a setting once per crossing.
     - Bench: ``test=config`` the write swept over every cycle of a crossing.
   * - L4
     - A station marker one cycle late paired segments of two crossings, and a
       dead reference station left the others without a phase.
     - medium
     - All segments captured at one edge, a selectable reference station, a
       sticky mismatch bit and a mask bit per station.
     - Bench: ``test=markers`` offsets of plus and minus one cycle on each
       station; reference station changed.
   * - B1
     - The partition outline was sized before the scan swap, so placement
       started near 59%.
     - high
     - Outline sized from the scan-mapped cells and taps at 50%.
     - Floorplan check in CI (starting utilization).
   * - B2
     - The SRAMs' 0.04 ns transition limit on address and mask pins is met by
       no cell at the slow corner, and port 0 read data drives at most
       27.6 fF.
     - high
     - A 0.15 ns SDC limit on those pins with a run-time view without the
       kit's limit, the pins listed as macro pins, buffers at the read data
       pins, figures marked as extrapolated.
     - Sign-off electrical and slack at the top; the early run in CI.
   * - B3
     - Beyond the common clock trunk, 5% OCV at the fast corner costs about
       0.2 ns of hold, so a segment bit from an outer partition misses hold.
     - medium
     - Boundary hold fixed on the top side, with partition input budgets of
       about 0.35 ns minimum.
     - Flat timing across both levels at the fast corner, each instance's hold
       slack recorded.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - With the plan's rule (a key reports only when its count rises), station
       1 reports a six-layer muon in crossing 10 and station 2, whose layers
       arrive over crossings 10 and 11, only in crossing 11. The two never meet
       and the track is lost. Counts of 4, 5 and 6 also report one muon three
       times.
     - high
     - The rule no longer suppresses segments. It sets a new flag that ranks
       the selection and gates the track output (R1).
     - Bench: ``test=review`` the case as stated, track found in crossing 11.
   * - S2
     - One muon at bin 40 in four stations also matches keys 39 and 41, fills
       the best three of its zone and pushes out a second muon at bin 10.
     - high
     - Zone ghost cancellation before the best three, with the partition's
       tie rule.
     - Bench: ``test=review`` both muons sent.
   * - S3
     - Asynchronous assertion of ``rst_n`` during a table write could clear
       address and control flip-flops at different times and corrupt another
       word.
     - medium
     - ``rst_n`` is synchronized on both edges and the ``clk`` domain is reset
       synchronously, so SRAM inputs change only at clock edges. The
       ``ctl_clk`` holding registers have no reset.
     - By construction: the ``clk`` domain has no asynchronous reset, shown by
       the sign-off crossings check (reset scheme). RTL simulation shows the
       functional outcome only.
   * - S4
     - The plan held a write while the port 1 address of this or the next
       cycle matched, so straight tracks reading one pT word every crossing
       held a write for ever and blocked the control port.
     - high
     - A write is held only at an edge where port 1 reads the same word.
     - Bench: ``test=collide`` the acknowledge comes within its bound.
   * - S5
     - With insertion only capped, the block's tree could close well below the
       serializers' insertion, and port hold would fail in silicon.
     - medium
     - Port budgets count from the mean clock arrival at the registers, and
       the physical plan states an insertion target with a window, proposed
       to chip integration.
     - Flat timing and the insertion script after clock tree synthesis.
   * - S6
     - Hold padding for 385 hit nets per partition had no room between the
       south pins and the partition.
     - medium
     - The hit inputs are budgeted at a minimum of 0.0 ns and their hold is
       fixed inside the partition for the latest clock tap.
     - Partition budget table; flat hold at the fast corner after routing.

Release review
--------------

Release 1.0 was read again before release 1.1. These points were fixed in 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - V1
     - The README named a tag, which a clone of the main branch does not
       carry.
     - low
     - Each release is named by its commit and run in the README's release
       table. Nothing rests on a tag.
     - README, release table.
   * - V2
     - The documents called the insertion window agreed with chip
       integration, which it is not.
     - low
     - The documents call it the specification's target and window, proposed
       to chip integration.
     - Physical plan and integration notes, Clock.
   * - V3
     - Four of 30 mutants survived at each level, and only one was named.
     - medium
     - Every survivor at both levels is named. Four are caught by new bench
       cases and eight are argued equivalent. The partition's four are run in
       lockstep, and top mutant 28 is caught by a run of the 1.2 bench.
     - Runs ``mutants_1`` and ``mutants_2``.
   * - V4
     - The flow's ECO check read the top's hold 39 ps better than sign-off on
       the same layout, and an ECO repairs by the flow's timer.
     - medium
     - The cause was extraction: the router's own extractor loads clock nets
       differently from sign-off's. The release ECO extracts with OpenROAD
       and times each mode and corner alone, which agrees with sign-off
       within 1 ps.
     - Run ``timing_agreement_1``; run ``release_eco_1``.
   * - V5
     - The top's own logic synthesized to 32,392 cells against 17,000
       planned, with no count by unit to start an area job from.
     - low
     - The physical plan gives the synthesized cells and registers of every
       unit at both levels.
     - Physical plan, Cells by unit.

Review of the release 1.2 plan
------------------------------

The plan's part on release 1.2, a metal-only ECO of the 1.1 top, was reviewed
once by one reviewer who had only the requirements and the plan. These
findings were fixed in the plan before the change was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - A new flop stitched into the nearest chain could follow a ``ctl_clk``
       flop of the control port. In shift both clocks run from their own
       pins, and the ``clk`` tree is several ns longer than the ``ctl_clk``
       tree, so the new flop would capture the next bit and the chain would
       lose one. No spare can delay a clock by several ns.
     - high
     - The register is stitched only into a ``clk`` chain, between two
       settings registers on the settings clock gate, with its clock pin on
       the net that clocks them. That chain holds at most 399 flops before.
     - Own scan shift check through all 72 chains on the 1.2 layout;
       shift hold at ff on both new scan arcs. Run ``release_eco_2``.
   * - E2
     - The plan's memory section put no logic between the pT table and the
       track register, so masking the valid alone would leave the pT byte of
       an empty slot as read, and ``equiv`` would fail.
     - high
     - The released RTL already clears the pT byte with one gate after the
       table data. Masking the valid clears every field, the pT byte through
       that gate.
     - Bench: every bit of every slot 0 on loads with TRACKS_OFF set. Half
       cycle slack of the pT clearing gates before and after, run
       ``release_eco_2``.
   * - E3
     - Read-back bit 8 of CONTROL is constant 0 in 1.1, so a written
       TRACKS_OFF would read 0, and a read-modify-write recovery would turn
       tracks back on in the middle of a table reload.
     - high
     - Read-back bit 8 is the old term, or CONTROL's select with TRACKS_OFF,
       or INFO's select for REVISION bit 0. It enters on the register side
       of the read-back logic, not the table side.
     - Bench: write and read of bit 8, read-modify-write of CONTROL during a
       reload, INFO read. Half-cycle slack of read-back bit 8, run
       ``release_eco_2``.
   * - E4
     - The plan moved the sources to the latest release and rebuilt 1.0 from
       reverse patches. Any drift in a reverse patch changes the base that
       both frozen checks compare against.
     - high
     - The sources stay at 1.0. The 1.2 change is a patch in ``eco/1.2``
       applied after ``eco/1.1``, and ``make metal-sources`` writes the
       complete 1.2 sources.
     - ``make signoff-1.0`` and ``make signoff-1.1`` reproduce
       ``release_1`` and ``release_1_1``.
   * - E5
     - A reset of ``clk`` alone during a table reload clears TRACKS_OFF, so
       tracks from half-loaded tables go out from the first crossing after
       it.
     - low
     - The specification states it. The integration notes tell table
       software to set bit 8 again after such a reset. The reset value stays
       0 for 1.1 software.
     - Bench: ``rst_n`` alone with TRACKS_OFF set, tracks flow after it.
   * - E6
     - REVISION reads 0 on both 1.0 and 1.1, which differ in the meaning of
       pT classes 5 and 6.
     - low
     - The integration notes say that a part reading 0 cannot be told apart
       by register.
     - None, documentation only.
   * - E7
     - The plan's pipeline table put the track load at edge 21, the
       specification at edge 22.
     - low
     - The change names the specification's load edge.
     - Bench samples at the specification's edge.

Release review of 1.1
---------------------

Release 1.1 was read again before release 1.2. These points were fixed in 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - W1
     - The flat timing check extracted with the router's own rules reader,
       which read the worst flat path of 1.1 0.22 ns worse than sign-off.
     - medium
     - The flat check extracts each level as sign-off does. 1.0, 1.1 and
       1.2 are timed flat with it, beside the old figures.
     - Run ``flat_timing_3``.
   * - W2
     - The 1.1 ECO stage worked out whether its result failed and then
       ended without using it.
     - medium
     - The 1.1 and 1.2 stages stop with a failure on a failing result and
       leave no database.
     - ``make LEVEL=oshakati_tf metal-eco-test``; run ``release_eco_2``.
   * - W3
     - Four equivalence claims for partition mutants rested on a lockstep
       simulation that was not kept in the project.
     - medium
     - The lockstep is kept: each mutant is edited into the RTL by script and
       run beside the unchanged partition. No output differs for mutants 10,
       90, 93 and 96; mutants 11 and 21 differ, as does 96 with one-cycle
       resets.
     - ``make mutant-lockstep`` and ``make mutant-lockstep-test``; run
       ``mutants_2``.
   * - W4
     - Top mutant 28 still survived, and its case had been searched for, not
       built.
     - low
     - A case built from the bend-pattern table puts equal ranks in slot 1
       and in each of slots 2 to 7 of group 7 of station 2. The mutant sits
       in the comparator against slot 3, not slots 2, 4, 6 or 7 as first
       argued.
     - Bench run ``cases`` (review and ranks); run ``mutants_2``.

Review of the release 2.0 plan
------------------------------

Release 2.0 is a new set of base layers for both levels with the function of 1.2, fewer cells
and less power. These points were raised against its plan and against the 1.2 work before it.
Rows P2 to P6 concern the 2.0 layouts. What was run for each is listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E8
     - The 1.2 plan asked the frozen check to name mcon to met4 under
       ``layers``. Sign-off freezes the wires of every layer named there, so
       that list would have forbidden the change itself.
     - medium
     - ``layers`` names via4 and met5, whose wires stay; the per-layer GDS
       comparison lists the layers that changed.
     - Runs ``release_1_2`` and ``release_1_2_repeat``: frozen passes, the
       mask comparison shows mcon to met4 changed.
   * - P1
     - ``make signoff-1.2`` exports a commit from history, which a shallow
       clone or an archive lacks. Without a lock beside the exported tree,
       sign-off reads lock as not applicable.
     - high
     - The 1.x targets export one build tree (``7c993f2``) and stop, naming
       the commit, when the clone lacks it. The README says they need a full
       clone. The record check runs against that tree's own run table.
     - ``make signoff-1.1`` and ``signoff-1.0`` from the fold's commit
       (runs ``release_1_1_export``, ``release_1_export``); a clone of depth
       1 stops with the commit named.
   * - P2
     - Both SRAM views charge the same clock energy on every edge, selected
       or not, so gating idle memory clocks would cut about 12.9 mW from
       sign-off's figure with no logic changed and no known gain in silicon.
     - high
     - The power target counts the standard cells of both levels, the
       macros' own power taken out. Any SRAM clock gating is reported apart,
       as an estimate resting on the typical-only view.
     - Recovery record: power by kind, the SRAM term apart (release 2.0).
   * - P3
     - The outlines shrink with the cells at 50% utilization, so the
       partition's footprint and the ``clk`` pin move against the chip's
       clock spine, while the outlines fixed at 1.0 stay in the limits.
     - medium
     - The die limits are maxima and pass. The integration notes give the
       new footprints and the new ``clk`` pin position.
     - Floorplan check at 50%; integration notes (release 2.0).
   * - P4
     - The top's baseline of 39,267 placed cells includes its 460 spares, so
       a limit of 10% taken from it would pass a top only 9.0% smaller.
     - medium
     - Baselines without spares: top 38,807 (limit 34,926), partition 24,506
       (limit 22,055).
     - Recovery record: cells by kind, spares apart.
   * - P5
     - A chain count derived again from fewer flops would change the scan
       ports of both levels.
     - medium
     - Chain counts and scan ports stay as in 1.2 (72 chains).
     - Scan shift check: 72 chains (release 2.0).
   * - P6
     - Hold cells caused by skew, clock-tree cells and new clock gates only
       show after the clock tree. Judged at placement, their effect on
       insertion, skew and the half-cycle SRAM reads is missed.
     - medium
     - Clock and hold changes are judged after the clock tree, on flat
       insertion, skew, hold cells and SRAM read slack.
     - Recovery record: figures after the clock tree for each such change.
   * - P7
     - Folded alone, the sources would break the 1.1 and 1.2 make steps,
       which apply their patches to RTL that already holds them.
     - medium
     - The fold lands together with the export targets, and the patches
       stay in the exported tree only.
     - CI at the fold's commit; ``make signoff-1.1`` and ``signoff-1.0``
       from it.

Status of rows P2 to P6 at release 2.0:

- P2: no SRAM clock is gated in 2.0. Power is reported by kind with the SRAMs' own term apart
  (release record ``release_2_0``).
- P3: the partition is 489.90 x 976.48 um at 50% starting utilization and the top 2,040.56 x
  2,521.44 um; the integration notes give both outlines and the new ``clk`` pins.
- P4: the targets count the spares apart at both levels (runs ``recovery_2`` to ``recovery_8``,
  ``release_2_0``).
- P5: 72 chains at both levels, scan shift through all of them (own checks of the 2.0 layouts).
- P6: the hit padding, the clock gates and the hold margins were judged after the clock tree and
  after routing, on flat insertion, skew and hold (runs ``recovery_2``, ``recovery_flat_1`` and
  ``recovery_flat_2``).

Review of the 2.0 recovery plan
-------------------------------

A reviewer who was given only the requirements, the specification and the recovery plan
(physical plan, Recovery plan for release 2.0) tried to break the plan for about ten minutes
before any RTL change. What was run for each row is listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - Q1
     - R1 and R2 count the hit path twice and move its cost into the
       partition. Padding put back inside the partition can cancel the port
       buffers that R1 removes there.
     - high
     - R1 and R2 are one action. Cell and power figures are taken on the
       routed layouts after hold repair, with the hit-path cells per bit
       beside 1.2's.
     - Routed partition and top with R1 and R2, flat hold at ss and ff,
       cells by kind against 1.2 (recovery record).
   * - Q2
     - Equivalence of the 2.0 netlist with the 2.0 RTL cannot catch a wrong
       gate enable or a narrowed width, and the workload alone never shows
       double markers, odd gaps or resets in traffic.
     - high
     - The lockstep of 1.2 against 2.0 runs the workload, random register
       traffic with table reloads, TRACKS_OFF changes and each reset alone
       and together; the equivalence checker compares 2.0 with 1.2 where
       registers correspond.
     - Lockstep and 1.2-against-2.0 equivalence, each shown failing on a
       planted free-running enable and on a rank cut by one bit.
   * - Q3
     - A gated register cleared through its data input keeps stale state
       if its gate is closed during reset, and a gate without its test
       enable freezes its flops in shift.
     - high
     - Every new gate uses the clock-gate wrapper with its test enable on
       ``scan_en``, and its enable includes the reset load where the
       register is cleared synchronously.
     - Four-state reset simulation in traffic on the 2.0 netlist; scan
       shift through all 72 chains.
   * - Q4
     - A gate level adds insertion on the gated branches, and the tree then
       delays the others to hold skew, against the 6.0 ns cap on the outer
       partitions; a later capture clock also needs more hit padding.
     - high
     - R3 comes before R2, and R2 is sized on R3's tree. Gates sit at the
       leaves.
     - Flat insertion and skew at ss and ff for all four instances before
       and after R3, and the half-cycle SRAM read slack.
   * - Q5
     - R2 names hold at ff only; at ss the capture clock is far later
       against the hits' 0 ns minimum.
     - medium
     - Hit hold is judged at ss and ff. The top's hit minimum input delay
       stays the specification's 0 ns; only the partition's own budget moves.
     - Flat hold at ss and ff on all 1,540 hit bits.
   * - Q6
     - Both cell targets lean on actions without estimates (R5 must find
       about 1,300 partition cells, R6 about 1,040 top buffers).
     - medium
     - Spares are counted apart at both levels. R5 and R6 are read and
       estimated before the 2.0 RTL freeze; a target that three attempts
       cannot reach stays pending with its best figure.
     - Trial synthesis and placement with R5; top placement with R6, slew,
       load and fanout clean; counts against 22,055 and 34,926.
   * - Q7
     - Merging or retiming registers (R4) could touch port registers,
       synchronizers or clock gates.
     - medium
     - Registers stay kept in the synchronizer and clock-gate wrappers and
       at the ports; each module listed as retimed is proved against 1.2.
     - Sign-off's crossings and rtl checks; the equivalence of 2.0 against
       1.2.
   * - Q8
     - Without port buffers, the hit pins lead straight to gates, and the
       partition's antenna check does not see the chip's wire.
     - medium
     - The partition's LEF gives the gate area on each hit pin; any diode
       added is counted in the cells.
     - Antenna check of the top with the new partition LEF; cells added.
   * - Q9
     - The plan did not say what INFO reads in 2.0, and area synthesis may
       fold the REVISION constant away.
     - medium
     - INFO reads REVISION 1 as in 1.2 (integration notes). A later metal
       change of REVISION uses spares, as in 1.2.
     - INFO read in the bench on the 2.0 netlists.
   * - Q10
     - R3's gain is overstated: gating saves the gated flops' clock pins and
       the leaves behind the gate, not their load-cycle power, and a group
       that loads every cycle cannot be gated.
     - low
     - The gain is estimated per group from the clock-pin share of its power
       and counted only for groups that load one cycle in two.
     - Power by group before and after R3 alone.

Status of rows Q1 to Q10 at release 2.0:

- Q1: R1 and R2 were judged together on routed layouts (run ``recovery_2``). Each hit now passes
  one buffer at the top's pin and one delay cell at the partition's pin, which serves as the
  partition's port buffer and its hold padding.
- Q2: the release lockstep compares 1.2 with 2.0 at every port on both edges of both clocks with
  the workload, register traffic, table reloads, TRACKS_OFF changes and every reset kind, and is
  seen to fail on a tie-break, a clock gate opened on the wrong phase and a rank cut by one bit
  (``make release-lockstep-test``). The equivalence checker compared 2.0 with 1.2 step by step
  (run ``equivalence_2_0``); ``make release-equivalence`` repeats those steps, and its test fails
  a proved step on one planted bit (run ``equivalence_2_0_repeat``).
- Q3: every new gate uses the clock-gate wrapper with its test enable on ``scan_en`` and the reset
  load in its enable. Four-state reset simulation and scan shift through all 72 chains pass on the
  2.0 layouts.
- Q4: the hit padding was sized after the 2.0 RTL and its gates were in (run ``recovery_flat_1``);
  flat insertion and skew at ss, tt and ff are in the release record.
- Q5: flat hold is read at ss and ff on every hit bit; the worst hit hold into a partition is in
  run ``recovery_flat_2`` and the release record.
- Q6: both cell targets are met with the spares apart (release record).
- Q7: every register stays kept by name (no ``retimed`` module); sign-off's crossings and rtl
  checks pass.
- Q8: the partition's hit pins now see its delay cells, and the top buffers each hit at its pin;
  sign-off's antenna check passes at both levels.
- Q9: INFO reads REVISION 1 in 2.0; the release lockstep compares every control read with 1.2,
  and sign-off's bench runs on the 2.0 netlists.
- Q10: R3 was not measured alone. Its groups' power is in the release record's tables by unit and
  kind, together with the other actions.

Review of the release 2.1 plan
------------------------------

Release 2.1 keeps the function and the partition of 2.0 and makes the top honour every port
budget of the partition in all four places. One reviewer read the plan's section on 2.1 with the
requirements, the plan and the released project, in one round. Each finding was checked against
the constraints and the records, and the plan carries its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - The plan compared scan ports and chains in shift mode with the
       function-mode rows of the budget table (scan 2.2 / -0.05 ns, chains
       7.35 / 0.05 ns). In shift mode the top gives every scan port 20 ns,
       so every instance would fail by about 18 ns with nothing wrong.
     - high
     - Each port is compared with the budget of its mode as the partition's
       constraints state it, and each row of the table names its mode.
     - Port budget check by mode on the 2.1 layouts.
   * - D2
     - A budget put on a partition pin as ``set_max_delay`` or
       ``set_min_delay`` in the top's function or shift constraints turns the
       abstract's own check at that pin into a path-delay check counted from
       the instance's clock pin, so the partition's tree counts twice, and
       for the segments it would replace the top's capture checks.
     - high
     - Budgets are timed in the top's flow only, in scenes of their own with
       a budgeted model of the partition. The top's sign-off keeps ``func``
       and ``shift`` with the partition's real arcs, and the flat check is
       the proof.
     - Top sign-off in both modes with the real arcs; port budget check.
   * - D3
     - The flat check took each group's figure from its single worst-slack
       path, so a control pin that arrives after its budget but is not the
       group's worst-slack path is never read; ``scan_en`` has no timed path
       and read as "-"; one planted budget proves only its own group.
     - high
     - The check reads every port of every instance, fails on a port with no
       timed path unless the table gives the reason, and is seen failing on
       the 2.0 layouts and on a planted shift-mode output budget.
     - Port budget check on the 2.0 layouts (fails), on a planted shift
       budget (fails), on 2.1 (passes).
   * - D4
     - The plan read minimums at ff only. The partition's sign-off times hold
       with the same minimum at ss, tt and ff, and at ss the top's registers
       are clocked 0.10 to 0.25 ns after the partitions', so a minimum can
       break at ss or tt while ff passes.
     - medium
     - Each side is read at every corner at which the partition's sign-off
       times it, and the table names the worst corner.
     - Port budget check table with corners.
   * - D5
     - The plan gave several ns of slack on both sides as the reason that the
       control budget may move. That holds for setup only; the control
       inputs were the partition's worst hold endpoints before repair
       (``seg_route_1``), so a lower minimum adds hold cells in all four
       instances.
     - medium
     - The control maximum may move on its setup slack; the minimum moves
       only as far as the partition's own hold report allows without new
       hold cells.
     - Budget table reasons; the partition's hold cells counted if it is
       rebuilt.

Status of rows D1 to D5 at release 2.1:

- D1: every row of ``budgets.csv`` names its mode. The check compares shift-mode ports with the
  shift rows, which moved from 20 to 25 ns each way, since the top's own ports take 20 ns in shift
  mode and its wires broke the old figure by up to 2.257 ns (run ``budget_check_2_0``). The
  partition was built again on the new table and its layout is byte-equal to 2.0's.
- D2: no path exception stands on a partition pin in the top's constraints. The flow's budget
  scenes are in ``flow/oshakati_tf/budget_scenes.tcl`` (runs ``top_budget_1`` to ``top_budget_4``).
- D3: the check reads 458 ports of each instance at three corners in both modes. It fails on the
  2.0 layouts on the control inputs of every instance (run ``budget_check_2_0``) and on a planted
  shift budget of the chains (``make LEVEL=oshakati_tf budget-check-test``), and passes on 2.1.
- D4: the check reads both sides at ss, tt and ff. The tightest minimum of 2.1 is at ss (hits,
  +0.026 ns, run ``top_budget_4``).
- D5: no control budget moved, so the partition's hold cells are those of 2.0.

Faults found in release 2.1
---------------------------

Three faults in the function of release 2.1, which is the function of 1.2, were found by working
cases through the specification and were seen on the RTL. A fourth concerns the hand-off views.
Release 2.2 carries the fixes into both levels.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - Muons A, B and C are sent in crossing n. In crossing n+1 a new muon N
       on stations 1 and 3 (straightness pattern 1, rank 10) loses every
       slot to the stretched copies of A, B and C (pattern 0, rank 11),
       which are sent invalid, and N is never sent.
     - high
     - Each key carries a new flag E from the zone's new image. The best
       three of a zone, the merge and the slot order rank by 16 E + T, as
       the partition ranks a new segment first.
     - Bench: ``test=review`` (partition) and ``test=cases`` (top), new
       track among stretched copies.
   * - F2
     - One muon seen by zone 0 through stations 1 and 3 (key 42) and by
       zone 1 through stations 3 and 4 (key 45) is sent as two tracks that
       carry station 3's one segment.
     - high
     - A candidate is also removed by one of another zone ahead of it that
       takes the same segment of some station.
     - Bench: two zones share a segment.
   * - F3
     - A muon whose layers arrive over two or three crossings is sent in
       each of them, because every rise of a count set the new flag. This is
       the last sentence of S1, which the fix of S1 did not cover.
     - high
     - A key is new only when none of keys k-1 to k+1 was held (count at the
       layer threshold) in the previous crossing. A slot is valid when its
       key has a new station and at most one old one, so a station that
       completes after two others have made a track sends nothing more,
       while the first part of S1 still holds.
     - Bench: layers 1-4 then 5-6; layers 1-4, 5, then 6; stations 1 and 3,
       then station 2; S1 and S2 as before.
   * - F4
     - The Liberty views were written with the derates removed, so their
       check arcs held the level's whole clock insertion without its OCV,
       which a parent's derate does not scale. A model of 4.3 ns of clock
       buffers read 0.254 ns too much hold slack at ss.
     - high
     - The views are written with the level's sign-off derates in force;
       their delay arcs stay nominal.
     - ``make view-ocv-check`` and its ``-test``.

Faults found in release 2.2
---------------------------

Three faults in the function of release 2.2 were found by working cases through the specification
and were seen on the RTL. Each comes from the rule that took a candidate with two old stations as
a muon already sent. Release 2.3 carries the fix into the top. The cases use the coordinate words
of the bench's zone-boundary cases: word a gives phi bin a and zone min(3, a/20) alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F5
     - A muon at key 40 sends station 2 in crossing n, and station 3 at key
       39 in n+1, where its first four layers rank equally at keys 39 and
       40. The two stations lie in zones 2 and 1 alone, so no track is made.
       In n+2 zone 2 finds all four stations, two of them old, so E = 0 and
       the muon is never sent.
     - high
     - The top remembers which segments the sent tracks took. A slot is
       valid when its track takes a new segment, at most one spent segment
       and two that are not spent, so old segments that never made a track
       still count.
     - Bench: ``test=cases``, muon at a zone boundary, stations 2 and 3
       first; fresh muon beside the copies of a sent one.
   * - F6
     - A muon at key 60 is sent in crossing n from zone 2 (stations 1 and 3
       at bin 59). In n+1 station 3 moves to bin 60, in zone 3 alone, and
       station 4 arrives there, so zone 3 has one old and one new station,
       E = 1, and the muon is sent again.
     - high
     - Station 3's segment lies within one bin of the sent segment of n, so
       it is spent and the track has only one station that is not.
     - Bench: muon at a zone boundary, sent from zone 2.
   * - F7
     - Muon M, on stations 2 and 3, finds no slot in crossing n+1 behind
       three other new muons. In n+2 its stations 1 and 4 arrive, its two
       old stations give E = 0, and M is never sent.
     - high
     - No sent track took M's old segments, so they are not spent and M's
       slot is valid in n+2.
     - Bench: muon left out by full slots; new muon beside the stations of
       a sent one (the case that the rules leave).

Faults found in release 2.3
---------------------------

Three faults in the function of release 2.3 were found by working cases through the specification
and were seen on the RTL. Two come from the merge's rule that took candidates of neighbouring zones
as one muon only when their keys lay within one bin or they shared a segment, which the top did
not apply to the tracks of the previous crossing. The third comes from ranking candidates before
their validity is known. Release 2.4 carries the fixes into the top. The cases use the same
coordinate words as F5 to F7.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F8
     - A muon at key 40 gives stations 1 and 3 four layers (half-strips 41,
       40, 40, 38) and stations 2 and 4 six. Zone 1 finds stations 1 and 3
       at key 38, the lowest of their run, and zone 2 stations 2 and 4 at
       key 40, two bins apart with no shared segment, so two valid tracks
       are sent.
     - high
     - The merge also takes two candidates of neighbouring zones as one
       muon when every segment that matches one of them lies in a window
       of the other under the wider of their patterns.
     - Bench: ``test=cases``, one muon seen by two zones two keys apart.
   * - F9
     - A muon at key 60 sends stations 2 and 3 in crossing n (zone 2, sent)
       and stations 1 and 4 in n+1, in zone 3 alone. Both are new and
       neither is spent, so the muon is sent again from zone 3.
     - high
     - A segment that fits every segment of a slot of the previous crossing
       that holds a sent muon, seen in that slot's zone or a neighbour, is
       spent, new or not. A slot whose candidate takes two spent segments
       carries the muon on.
     - Bench: one muon over two crossings, in both stations orders.
   * - F10
     - Muons X1 to X3 are sent in crossing n-1. In n+1 each has one old,
       spent station and one new one (U = 43), as has a new muon M, whose
       old station no track took. The slots go by U and lower zone to X1 to
       X3, which are sent invalid, and M is never sent.
     - high
     - The merge finds the validity of every candidate and orders valid
       ones first, for removal and for the slots. The best three of a zone
       are still chosen by U, before validity is known (specification,
       Sent tracks).
     - Bench: valid muon behind three invalid slots.

Faults found in release 2.4
---------------------------

Three faults in the function of release 2.4 were reported from cases worked through the
specification and the RTL. The first two come from the limits of F8 and F9, which took a muon's
windows under a pattern that one part of the muon had chosen from its own two stations: a bending
muon whose parts each choose pattern 0 lies in the windows of one key only under a wider pattern,
which one zone would take. The third is the limit that F10 left. Release 2.5 replaces the rules
of F8 and F9 with those below and leaves F13 open. The cases use the coordinate words of F5 to F7
(phi bin a and zone min(3, a/20) at addresses a and 128 + a), F13 every word in zone 0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F11
     - Stations 1 to 4 with six layers at half-strips 38, 39, 41 and 43
       (segments at bins 37, 38, 40 and 42). Zone 1 finds stations 1 and 2
       at key 38 and zone 2 stations 3 and 4 at key 41, both under pattern
       0. Neither's segments lie in the other's windows under pattern 0, so
       two valid tracks are sent.
     - high
     - Two candidates of neighbouring zones are one muon when every segment
       that matches one fits every segment that matches the other under the
       widest enabled pattern, that is when one key of one zone would hold
       them all.
     - Bench: bending muon at a zone boundary in one crossing; inside one
       zone; two muons at a zone boundary in one crossing.
   * - F12
     - The muon of F11 with stations 1 and 2 in crossing n and stations 3
       and 4 in n+1. Its new segments lie beyond the fit of the sent slot's
       pattern 0, so neither is spent, and zone 2 sends it again.
     - high
     - A candidate whose taken segments all fit every segment of a slot of
       the previous crossing that holds a sent muon, in that slot's zone or
       a neighbour, under the widest enabled pattern, carries that muon on:
       it is not valid, and its slot holds a sent muon whose segments are
       sent. This replaces the spending of each fitting segment under the
       slot's own pattern.
     - Bench: bending muon at a zone boundary over two crossings; inside
       one zone; second muon beside a sent one at a zone boundary.
   * - F13
     - X1 to X3 at keys 10, 30 and 50 and M at key 70, all in zone 0, as
       in F10. In n+1 the zone holds four candidates of U = 43 and keeps
       X1 to X3, lower key first. All three are sent invalid and M, which
       would be valid, is never sent.
     - high
     - Not mended. The best three are chosen by U at the edge at which the
       previous crossing decides its tracks (specification, Sent tracks).
     - Bench ``test=misses``, outside sign-off's runs; it fails.
