Runs
====

One row for each run that decided something. Slack is in ps for ``clk`` in mode ``func``, setup
at SS and hold at FF. Overflow is from the global router's final congestion report, and DRC is the
detailed router's count (sign-off's deck is in the records). Area is the flow's design area (cells
and SRAMs) with its share of the core. Cells count the synthesized netlist, or the placed logic
cells without taps and fill. The grade's rows that give 1 track of overflow took the router's last
overflow line before a further round; the build of run release-1.2 ended with none (run
spare-layout).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - cells
   * - `synthesis-1 <synthesis-1.rst>`_
     - a58d01e
     - synthesis
     - -13 (estimate)
     - not reported
     - not timed
     - none
     - none
     - 5,298 um2
     - 18,252
   * - `layout-1 <layout-1.rst>`_
     - c40fe19
     - GDS, full sign-off
     - +42.3 (sign-off)
     - 0
     - +5.7 (sign-off)
     - not kept
     - 0
     - not kept
     - not kept
   * - `port-buffers <port-buffers.rst>`_
     - be5247b
     - GDS, sign-off electrical and slack
     - +50.2 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 6,274 um2, 53%
     - 22,663 placed
   * - `signoff-1 <signoff-1.rst>`_
     - 3906e42
     - GDS, full sign-off (PASS); own skew script failed
     - +50.2 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 6,274 um2, 53%
     - 18,225 synthesized, 22,655 placed
   * - `sram-clock <sram-clock.rst>`_
     - 1cdd6d7
     - GDS, own scripts
     - +54.1 (flow)
     - 0
     - +5.4 (flow)
     - 1 track on one M2 edge
     - 0
     - 6,247 um2, 53%
     - 22,347 placed
   * - `signoff-2 <signoff-2.rst>`_
     - 1cdd6d7
     - GDS, full sign-off (PASS) and own scripts (pass)
     - +60.2 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 1 track on one M2 edge
     - 0 (sign-off drc)
     - 6,247 um2, 53%
     - 18,225 synthesized, 22,347 placed
   * - `assert-probe <assert-probe.rst>`_
     - d851c31, patched copy
     - bench on a bad input (fails as intended)
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - `clean-rebuild <clean-rebuild.rst>`_
     - 0aec9c0
     - GDS from a clean checkout, full sign-off (PASS) and own scripts (pass)
     - +60.2 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 1 track on one M2 edge
     - 0 (sign-off drc)
     - 6,247 um2, 53%
     - 18,225 synthesized, 22,347 placed
   * - `floorplan-frozen <floorplan-frozen.rst>`_
     - 4aa27c1
     - floorplan check at the frozen outline, and on a bad outline (fails as intended)
     - none
     - none
     - none
     - none
     - none
     - 51.02% at the start
     - 20,947 placed instances
   * - `lanes-check <lanes-check.rst>`_
     - 53fabd4
     - elaboration with ``LANES`` = 9 and 5 (stops as intended)
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - `queue-probe <queue-probe.rst>`_
     - 53fabd4, patched copy
     - bench with the queue one entry short (fails as intended)
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - `skew-annotation <skew-annotation.rst>`_
     - 53fabd4
     - skew script on a routed layout, and on a SPEF without one clock net (fails as intended)
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - `relayout <relayout.rst>`_, layout a
     - 53fabd4
     - GDS, sign-off slack, electrical and clocks
     - +46.4 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 1 track on one M2 edge
     - 0
     - 6,145 um2, 52%
     - 21,841 placed
   * - `relayout <relayout.rst>`_, layout c
     - 53fabd4 with a 60 ps margin
     - GDS, sign-off slack, electrical and clocks
     - +121.6 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 1 track on one M2 edge
     - 0
     - 6,162 um2, 52%
     - 22,170 placed
   * - `equiv-modes <equiv-modes.rst>`_
     - 37bd752
     - equivalence of the placed netlist in each stronger setting
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - `signoff-3 <relayout.rst>`_
     - 37bd752
     - GDS, full sign-off (FAIL on one stale crossing entry, passes after e463e6e) and own
       scripts (pass)
     - +80.1 (sign-off)
     - 0
     - +8.2 (sign-off)
     - none
     - 0 (sign-off drc)
     - 6,124 um2, 52%
     - 17,823 synthesized, 21,566 placed
   * - `glitch-probe <glitch-probe.rst>`_
     - 4aa27c1 crossing in a patched copy, bb5aa83
     - bench with pulses between hclk edges on the RTL before the fix (fails as intended)
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - `views-readback <views-readback.rst>`_
     - 1f0808b
     - hand-off views written and read back in the timer
     - +74.7 (hand-off SDC)
     - 0
     - +8.4 (hand-off SDC)
     - none
     - none
     - none
     - none
   * - `flow-checks-probe <flow-checks-probe.rst>`_
     - 37bd752, scratch sessions
     - the flow's constraint, macro and supply checks on bad inputs (fail as intended)
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - `release-1 <release-1.rst>`_
     - b4b0288
     - GDS from a clean checkout, full sign-off with ``--record`` (PASS), ``--release`` (PASS) and
       own scripts (pass)
     - +80.1 (sign-off)
     - 0
     - +8.2 (sign-off)
     - none
     - 0 (sign-off drc)
     - 6,124 um2, 52%
     - 17,823 synthesized, 21,566 placed
   * - `eco1-1 <eco1-1.rst>`_
     - 4634d56 (layout), 1fb3c4a (bench)
     - release 1.1: ECO on the routed database of release 1.0, GDS, full sign-off of the ECO
       configuration (all but record pass) and own scripts (pass)
     - +80.5 (sign-off)
     - 0
     - +8.2 (sign-off)
     - none (6 edges over the adjusted capacity, with free tracks)
     - 0 (sign-off drc)
     - 6,158 um2, 52%
     - 18,034 synthesized, 21,846 placed
   * - `eco1-mutants <eco1-mutants.rst>`_
     - 1fb3c4a, scratch copies
     - 13 hand-made faults of the kept readout in RTL simulation (all caught, one by an assertion
       only)
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - `release-1.1 <release-1.1.rst>`_
     - 6061c79
     - both releases from a clean checkout, full sign-off of both configurations with
       ``--record`` (PASS), ``--release`` (PASS) and own scripts (pass)
     - +80.1 and +80.5 (sign-off)
     - 0
     - +8.2 and +8.2 (sign-off)
     - none
     - 0 (sign-off drc)
     - 6,124 and 6,158 um2, 52%
     - 17,823 and 18,034 synthesized, 21,566 and 21,846 placed
   * - `settings-rebuild <settings-rebuild.rst>`_
     - d9ffc57
     - releases 1.0 and 1.1 rebuilt after the move to settings (DEFs equal byte for byte)
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - `grade-baseline <grade-baseline.rst>`_
     - 79f15c1 and later
     - release 1.1's layout timed at 1.000 ns (sign-off slack fails, as measured)
     - -30.5 (sign-off)
     - -1,585
     - +8.2 (sign-off)
     - none
     - none
     - none
     - 178 failing endpoints in 3 groups
   * - `grade-layout <grade-layout.rst>`_, grade-1
     - 79f15c1
     - GDS, sign-off slack, electrical and clocks
     - +95.0 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 3 tracks
     - 0
     - 6,179 um2, 52%
     - 18,135 synthesized
   * - `grade-layout <grade-layout.rst>`_, grade-3
     - ac3c2a3
     - GDS
     - +98.7 (flow)
     - 0
     - +23.2 at SS (flow)
     - 12 tracks over one SRAM
     - 0
     - 6,206 um2, 53%
     - 18,568 synthesized
   * - `grade-layout <grade-layout.rst>`_, grade-7
     - 084a763
     - GDS, full sign-off (FAIL on drc at the M5 straps' vias, and on record) and own scripts
     - +87.4 (sign-off)
     - 0
     - +2.4 (sign-off)
     - 1 track
     - 0 (sign-off drc failed)
     - 6,210 um2, 53%
     - 18,560 synthesized
   * - `grade-signoff <grade-signoff.rst>`_
     - 0ba3bb7
     - GDS, full sign-off (all pass but record) and own scripts (pass)
     - +79.4 (sign-off)
     - 0
     - +2.9 (sign-off)
     - 1 track
     - 0 (sign-off drc)
     - 53.4% (sign-off)
     - 18,560 synthesized, 23,580 placed
   * - `release-1.2 <release-1.2.rst>`_
     - 0ba3bb7
     - the three releases from a clean checkout, full sign-off of the three configurations with
       ``--record`` (PASS), ``--release`` (PASS) and own scripts (pass)
     - +80.1, +80.5 and +79.4 (sign-off)
     - 0
     - +8.2, +8.2 and +2.9 (sign-off)
     - none, none and 1 track
     - 0 (sign-off drc)
     - 52%, 52% and 53%
     - 17,823, 18,034 and 18,560 synthesized
   * - `spare-plan <spare-plan.rst>`_
     - 68fb135
     - scan swap stage with spare islands, for planned reaches of 15 to 11 um
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 44 to 76 islands; 54 at 13 um, worst cell 12.66 um from an island
     - release 1.2's 23,580 placed cells measured
   * - `spare-layout <spare-layout.rst>`_ (spare-1)
     - before bcbe578
     - detailed placement (placement check failed on 54 padded spares)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 52.20% at the start
     - 18,560 synthesized
   * - `spare-layout <spare-layout.rst>`_ (spare-2)
     - bcbe578
     - global route
     - +99.8 (flow)
     - 0
     - +10.5 (flow)
     - none
     - not routed
     - 52.20% at the start
     - 18,560 synthesized
   * - `spare-layout <spare-layout.rst>`_ (spare-3)
     - 9f89eb7
     - GDS
     - +99.3 (flow)
     - 0
     - +10.2 (flow)
     - none
     - 0
     - 6,405 um2, 54%
     - 18,560 synthesized
   * - `spare-signoff <spare-signoff.rst>`_
     - 68fb135
     - GDS of spare-3, full sign-off (all pass but record) and own scripts (pass)
     - +104.3 (sign-off)
     - 0
     - +9.8 (sign-off)
     - none
     - 0 (sign-off drc)
     - 54.4% (sign-off)
     - 18,560 synthesized, 24,824 placed
   * - `release-1.3 <release-1.3.rst>`_
     - de87295
     - the three releases from a clean checkout, full sign-off of the three configurations with
       ``--record`` (PASS), ``--release`` one after another (PASS) and own scripts (pass)
     - +80.1, +80.5 and +104.3 (sign-off)
     - 0
     - +8.2, +8.2 and +9.8 (sign-off)
     - none
     - 0 (sign-off drc)
     - 52%, 52% and 54.4%
     - 17,823, 18,034 and 18,560 synthesized
   * - `metal-trial <metal-trial.rst>`_
     - a9d7e24
     - metal-only change on the released grade's routed database (two spares), sign-off's slack,
       electrical, routing and clocks checks (pass)
     - +104.3 (sign-off)
     - 0
     - +9.8 (sign-off)
     - not reported (five nets routed again)
     - 0
     - unchanged
     - none added, removed or moved
   * - `eco2-plan <eco2-plan.rst>`_
     - 7e3a318
     - trace of the gate table's nets and timing estimate on the released grade (no layout change)
     - +22 estimated (hold at FF, new path)
     - 
     - 
     - 
     - 
     - unchanged
     - 5 logic spares and 1 flop to be used
   * - `eco2-layout <eco2-layout.rst>`_
     - ff9cb78
     - metal-only change on the released grade's routed database, GDS, project's checks, sign-off's
       frozen check (pass) and layout checks
     - +99.3 (flow), +104.3 (sign-off)
     - 0
     - +10.2 (flow), +9.8 (sign-off)
     - none (14 nets routed again)
     - 0
     - unchanged
     - none added, removed, resized or moved
   * - `eco2-faults <eco2-faults.rst>`_
     - b6d9b55
     - 14 hand-made faults of the new logic in the four-state simulator (all caught)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `eco2-signoff <eco2-signoff.rst>`_
     - b6d9b55
     - release 1.3 against release 1.4, from the sign-off reports of run release-1.4 (both PASS)
     - +104.3 and +104.3 (sign-off)
     - 0
     - +9.8 and +9.8 (sign-off)
     - none (14 nets routed again)
     - 0 (sign-off drc)
     - 54.4% and 54.4%
     - 24,824 placed in both
   * - `release-1.4 <release-1.4.rst>`_
     - b6d9b55
     - the four configurations from a clean checkout, full sign-off with ``--record`` (PASS),
       ``--release`` one after another (PASS) and own scripts (pass)
     - +80.1, +80.5, +104.3 and +104.3 (sign-off)
     - 0
     - +8.2, +8.2, +9.8 and +9.8 (sign-off)
     - none
     - 0 (sign-off drc)
     - 52%, 52%, 54.4% and 54.4%
     - 17,823, 18,034, 18,560 and 18,533 synthesized
   * - `compact-plan <compact-plan.rst>`_
     - 3dea50a
     - unit areas of the grade's layout, the derivative's floorplan, grid and scan swap (four
       floorplans failed first)
     - 
     - 
     - 
     - 
     - 
     - 61.6% at the start
     - 18,533 synthesized
   * - `compact-layout <compact-layout.rst>`_
     - 3dea50a
     - GDS, development build, full sign-off but ``record``, own scripts (pass)
     - +86.4 (sign-off); +93.6 at global route (flow)
     - 0
     - +10.1 (sign-off)
     - none
     - 0
     - 64.1%
     - 24,714 placed
   * - `compact-signoff <compact-signoff.rst>`_
     - 0bce447
     - release 1.4 against release 1.5, from the sign-off reports of run release-1.5 (both PASS)
     - +104.3 and +86.4 (sign-off)
     - 0
     - +9.8 and +10.1 (sign-off)
     - none
     - 0 (sign-off drc)
     - 54.4% and 64.1%
     - 24,824 and 24,714 placed
   * - `release-1.5 <release-1.5.rst>`_
     - 0bce447
     - the five configurations from a clean checkout, full sign-off with ``--record`` (PASS),
       ``--release`` one after another (PASS) and own scripts (pass)
     - +80.1, +80.5, +104.3, +104.3 and +86.4 (sign-off)
     - 0
     - +8.2, +8.2, +9.8, +9.8 and +10.1 (sign-off)
     - none
     - 0 (sign-off drc)
     - 52%, 52%, 54.4%, 54.4% and 64.1%
     - 17,823, 18,034, 18,560, 18,533 and 18,533 synthesized
   * - `power-plan <power-plan.rst>`_
     - 5c803ca
     - release 1.5's workload power by class, unit and SRAM port duty, and its idle power (46.85 mW,
       fails the 5 mW bound)
     - 
     - 
     - 
     - 
     - 
     - 64.1%
     - 24,714 placed
   * - `lowpower-layout <lowpower-layout.rst>`_
     - adffc27, 9da2793
     - GDS twice: layout 1 failed the trunk rule at the ``clk`` root; layout 2 passed every own check
     - +85.6 and +81.5 (flow)
     - 0
     - +12.3 and +10.4 (flow)
     - none
     - 0 (router)
     - 64% and 64%
     - 18,581 synthesized
   * - `lowpower-faults <lowpower-faults.rst>`_
     - c70c430
     - nine hand-made faults of the SRAM gates on the copy's bench: eight caught, the power-only
       fault passes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `lowpower-signoff <lowpower-signoff.rst>`_
     - 9da2793
     - release 1.5 against release 1.6, development build, full sign-off but ``record``, own scripts
       (pass); idle 3.44 mW, workload 78.46 mW
     - +86.4 and +86.4 (sign-off)
     - 0
     - +10.1 and +10.1 (sign-off)
     - none
     - 0 (sign-off drc)
     - 64.1% and 64.1%
     - 24,714 and 24,544 placed
   * - `release-1.6 <release-1.6.rst>`_
     - c8a3054
     - the six configurations from a clean checkout, full sign-off with ``--record`` (PASS),
       ``--release`` one after another (PASS) and own scripts (pass)
     - +80.1, +80.5, +104.3, +104.3, +86.4 and +86.4 (sign-off)
     - 0
     - +8.2, +8.2, +9.8, +9.8, +10.1 and +10.1 (sign-off)
     - none
     - 0 (sign-off drc)
     - 52%, 52%, 54.4%, 54.4%, 64.1% and 64.1%
     - 17,823, 18,034, 18,560, 18,533, 18,533 and 18,573 synthesized
   * - `release-1.7 <release-1.7.rst>`_
     - 76c95b8
     - clean-checkout ``make signoff`` of seven configurations, then ``--release`` of each
     - +92.6 (release 1.7, sign-off)
     - 0
     - +9.2 (release 1.7, sign-off)
     - 0
     - 0 (sign-off drc)
     - 68.4% placed (release 1.7)
     - 19,135 synthesized (release 1.7)
   * - `rf64-plan <rf64-plan.rst>`_
     - a3f00e1, 71fbb0c
     - global placement of two floorplans
     - +78.3 and +73.9 (estimate)
     - 0
     - not timed
     - 0.0988 and 0.0991 (placement)
     - none
     - 64.89% and 65.06% at the start
     - 19,151 synthesized
   * - `rf64-layout <rf64-layout.rst>`_
     - a3f00e1, 71fbb0c, 4264981 (runs 3 and 4 as trials), 8444c13, 76c95b8
     - GDS; full sign-off of runs 1, 2, 5 and 6 (FAIL, PASS, PASS, PASS), IR alone on runs 3 to 5
     - +78.9 (run 2), +91.6 (run 5) and +92.6 (run 6), sign-off
     - 0
     - +9.6 (run 2), +9.9 (run 5) and +9.2 (run 6), sign-off
     - 2, 5, 0, 22, 0 and 0 tracks
     - 12 router markers in runs 1, 2 and 5, 0 in run 6 (sign-off drc passes on all)
     - 64.89% at the start
     - 19,135 synthesized
   * - `rf64-signoff <rf64-signoff.rst>`_
     - 76c95b8
     - full sign-off with ``--record`` and the project's scripts, against releases 1.4 and 1.6
     - +92.6 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 0 (sign-off drc), 0 router violations
     - 68.4% placed
     - 19,135 synthesized, 26,272 placed
   * - `rf64-faults <rf64-faults.rst>`_
     - 7dbdd66
     - bench, side-by-side run and trace of 8 wrapper faults
     - not timed
     -
     - not timed
     -
     -
     -
     -
   * - `rules-gates <rules-gates.rst>`_
     - 6c92c4f on the layouts of 76c95b8
     - the rules check through the clock gates on the seven released layouts: release 1.5 fails the
       trunk rule (0.404 um below a gate off M6 and M7), the other six pass
     - not timed
     -
     - not timed
     -
     -
     -
     -
   * - `reset-crossing <reset-crossing.rst>`_
     - c1e9fdd
     - the split-edge bench of the reset crossings: 5 of 50 runs fail on release 1.4 without the
       reset sampling, all 50 pass with it on releases 1.1 and 1.4
     - not timed
     -
     - not timed
     -
     -
     -
     -
   * - `crossing-layout <crossing-layout.rst>`_
     - 8c2c7b0 to 947cc0d
     - the parts with the reset sampling to routed databases: 1.1.1 as an ECO (549 added, 220
       removed, 0 moved), 1.3.1, 1.5.1, 1.6.1 and 1.7.1 anew, 1.4.1 in spares (14 nets), with
       the clock trunk repair
     - +74.3 to +96.1 (sign-off)
     - 0
     - +8.2 to +12.3 (sign-off)
     - 0
     - 0 router violations
     -
     - 18,059 to 19,168 synthesized
   * - `release-crossing <release-crossing.rst>`_
     - 947cc0d
     - clean-checkout ``make signoff`` of seven configurations, then ``--release`` of each
     - +74.3 (release 1.3.1, the least, sign-off)
     - 0
     - +8.2 (releases 1.0 and 1.1.1, the least, sign-off)
     - 0
     - 0 (sign-off drc)
     -
     - 19,168 synthesized, 26,387 placed (release 1.7.1)
