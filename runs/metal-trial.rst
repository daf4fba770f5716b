metal-trial: a metal-only change made with the grade's spares
==============================================================

``make GRADE=grade/grade.mk metal-trial``, with the trial's files as committed in a9d7e24, ran on
the build of run release-1.3 (the released grade, routed DEF ``2482ff55104ae425...``) and made one
functional change in the metal and via layers alone, as review finding SP-7 asked. Sign-off's
checks on the changed layout were then run by hand, as the table gives. The change is a trial and
changes no release.

The change: the AXI4-Stream last flag is qualified by the valid flag, ``m_axis_tlast = tlast &
m_axis_tvalid`` (``grade/trial.patch`` on the top level). In the routed grade the last flag's
output buffer ``output2093`` is driven by ``net2093``, and the valid flag's buffer by ``net2094``.
``grade/metal_trial.tcl`` takes the island nearest to the last flag's buffer that still has a free
NAND2 and inverter (south7, 9.42 um away), lifts those inputs off the island's tie-low net,
connects the NAND2 to ``net2093`` and ``net2094`` and the inverter after it, and drives the output
buffer from the inverter. Only the five touched nets lose their wires; incremental global routing
and detailed routing route them again.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - cells
     - 165,445 before and after, none added, removed, moved or resized (checked in the script and
       again by ``scripts/compare_metal.py`` on the DEFs: die, 1,340 rows, cells, 615 pins and the
       two supply nets equal)
   * - nets
     - 2 new (``trial_last_n``, ``trial_last``), 3 with changed connections (``net2093``,
       ``net2094``, ``spare_south7_low``), no other net routed again
   * - detailed routing
     - 0 violations; 0 antenna violations; the router's wire length 154,356 um (154,337 um after
       the ECO stage of the release)
   * - equivalence, changed netlist against release 1.1's RTL with the change
     - both jobs (from reset, and with no reset) pass
   * - equivalence, released netlist against the same RTL (a bad input)
     - both jobs find them different (exit 1), pointing at ``m_axis_tlast``
   * - sign-off's electrical, slack, routing and clocks checks (``signoff run ... -D
       pnr=build/1ghz/trial/pnr --only slack,electrical,routing,clocks``)
     - all pass; no sign-off, since the run is partial
   * - setup at SS, ``func``
     - +104.3 ps, unchanged (SRAM read to a write counter)
   * - output setup at SS, ``func``
     - +152.7 ps, now at ``m_axis_tlast`` from the core reset register through the valid flag's
       gate and the two spares (+212.4 ps at ``m_axis_tdata[216]`` before)
   * - hold at FF, both modes
     - +9.8 ps, unchanged
   * - port registers within 50 ps, ``clk`` and ``hclk``
     - 507 and 86, unchanged (5.0 and 1.1 ps from the mean at SS)

The flow's own timing after the change (extracted in the trial's session) read +99.3 ps setup at
SS and +10.2 ps hold at FF, as before the change.

Two things were learned on the way. With the stage hints of the grade's own synthesis, whose top
level lacks the change, both equivalence jobs gave no answer after about four minutes; the make
rule therefore synthesizes the changed RTL once for its hints, and the jobs then end in seconds.
And the spares' ``dont_touch`` marks must be lifted around each reconnection and set again, as in
the flow that placed them.

Not done in this trial: the GDS of the changed layout and sign-off's drc and lvs on it, the bench
and gate-level simulation of the changed netlist, the hand-off views, and the spare check and
spare table after the change, which would list the two used spares as no longer free. A fix of
release 1.1's size would still not fit the spares (SP-7).

Excerpts are in ``runs/reports/metal-trial.txt``.
