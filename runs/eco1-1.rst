eco1-1: the kept readout as an ECO on the routed database of release 1.0
=========================================================================

The RTL patch of the kept readout (commit e658039) was applied to a copy of the release RTL and
synthesized with the release's script: 18,042 cells and 6,314 registers, against 17,831 and 6,303.
The routed and filled database of release 1.0 was rebuilt first, and its DEF is byte for byte the
one of run release-1 (the same checksum). The ECO then ran as ``make eco1-layout``: the compare
points and cone patch, the ECO stage, the release's repair and finishing stages, and GDS, in under
two minutes at four threads (eight in detailed routing). Commit 27a2bf6 holds the flow, b0c8b6a
the list of removed cells.

Compare points
--------------

The two synthesized netlists were simulated with 4,096 random patterns at every compare point.
555 of 7,901 points differ or are new, all of them where the plan of the change puts them:

.. list-table::
   :header-rows: 1

   * - points
     - count
     - cone cells
   * - D of the new registers: ``u_cdc.request_keep``, ``u_cdc.message_keep``,
       ``u_ctrl.command_keep``, ``u_ctrl.keep``, ``u_readout.fold_word[6:0]``
     - 11
     - 2 to 12 each
   * - ``wen_in``, ``waddr_in[6:0]``, ``wdata_in[63:0]`` and ``wmask_in[63:0]`` of
       ``u_pipe_0``, ``u_pipe_2``, ``u_pipe_4`` and ``u_pipe_6`` (replica 0)
     - 4 x 136 = 544
     - 4 or 5 each, shared
   * - clock-gate enables, output ports, replica 1 and every other input
     - 0
     -

The patch copies 378 cone cells (268 of them ``AO32x1``, the data select of K-1) and 11 registers,
ends its cones at 418 routed nets that already carry the same function, removes 220 cells that
then drive nothing (the gates and hold buffers of the release's replica 0 write pins), and touches
942 nets. Simulated again with fresh patterns, the patched routed netlist equals the new netlist
at all 7,901 points. Sign-off's equiv and rtl checks then proved the final netlist.

Layout
------

The 11 new flops were swapped for ``SDFHx1`` and stitched after the nearest flop of their clock,
the ``hclk`` one (``u_cdc.request_keep``) first, into chain 0 behind ``u_regs.bin_count[6]``.
Chains hold 786 or 787 flops. Each clock pin went to the leaf net of the nearest register on
``clk`` or ``hclk``. Legalization with every start cell held moved 146 new cells more than 12 rows
from their targets (12.3 um at most), because the release's rows are full near the SRAM pin
edges. Incremental global routing of 965 nets first left an overflow of 29, and its rerouting
passes ended with 6 gcell edges over the adjusted capacity, all with free tracks. Detailed routing
ended with no violation.

The flow's own timing after the ECO's routing showed 256 setup misses, all on the new
``wmask_in`` nets, each driven by one cell for 32 pins (synthesis leaves such fanout to layout), at
-916 ps, and one hold miss in mode ``shift`` (``u_cdc.message_keep``, -46.9 ps at FF). One round
of the release's repair stage added 86 hold buffers, 25 fanout and load buffers and resized 54
cells (37 of the release's ``INVxp33`` to ``INVx1`` SLVT), after which it found no violation.

A first run of the project's checks on the ECO layout failed in an unexpected way. It passed the
patched RTL to the checks' sub-make as ``RTL``, which also names the input of the release's
synthesis, so make synthesized release 1.0 again from the patched RTL, rebuilt its layout from
that netlist, found no compare point and ran the ECO stage with an empty patch. Its figures (a
core skew of 24.3 ps, 7,261 padded instances) belong to that layout and were discarded. Commit
b0c8b6a gives the reset check its own variable, ``XCHECK_RTL``; the release layout was rebuilt
from the release RTL (the same checksum as run release-1), the ECO was run again, and every
figure in this record comes from that second run.

Sign-off
--------

``signoff run signoff/henan_hist_eco1.toml --only logic,timing,layout,decks`` on this layout:
22 checks passed, antenna not applicable. The frozen check passed all six items with the 220
removed cells under ``except``.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 164 s
   PASS  slack        45 of 45 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  rtl          6 of 6 items passed, 204 s
   PASS  drc          3 of 3 items passed, 520 s
   figures: synth_cells=18034 die_area_um2=12260 cell_area_um2=3819.9 wire_length_um=1.6079e+05
   power_mw=73.694 period_ns=1.111 setup_slack_ns=0.080471 hold_slack_ns=0.008165

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - measured
   * - cells added
     - 1,500
     - 500 (378 cone cells, 11 registers, 111 repair buffers)
   * - cells removed
     - 250
     - 220
   * - cells resized
     -
     - 40
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 3,000
     - 1,421

.. list-table:: before and after
   :header-rows: 1

   * - figure
     - release-1
     - eco1-1
   * - synthesized cells (registers)
     - 17,823 (6,303)
     - 18,034 (6,314)
   * - placed cells
     - 21,566
     - 21,846
   * - utilization
     - 52.00%
     - 52.29%
   * - setup slack, SS / FF
     - +80.1 / +350.6 ps
     - +80.5 / +350.8 ps
   * - hold slack, SS / FF
     - +29.1 / +8.2 ps
     - +30.8 / +8.2 ps
   * - global-route overflow
     - 0
     - 0 (6 edges over the adjusted capacity, all with free tracks)
   * - DRC (router; deck)
     - 0; pass
     - 0; pass
   * - wire length
     - 140,510 um
     - 160,787 um
   * - power on the workload (TT)
     - 73.5 mW
     - 73.7 mW
   * - static IR drop, VDD
     - 1.85%
     - 1.85%
   * - core skew, SS / FF (project's script)
     - 21.3 / 12.4 ps
     - 22.5 / 12.9 ps

The wire length grew by 20,000 um, most of it on M4 to M7, because the 256 replica sums run from
the readout to the four replica 0 SRAMs. The project's scripts passed on the layout: rules (471 of
1,414 M7 tracks reserved and unused, no trunk wire off M6 and M7, 7,233 padded instances), skew
(508 port registers within 55.5 ps of the mean), scan shift through 8 chains of 786 and 787 flops, the four-state reset simulation on the patched
RTL and the ECO netlist, the floorplan and scan check, and the hand-off checks.

With the patched bench of commit 1fb3c4a, ``make eco1-signoff`` then ran the whole sign-off of the
ECO configuration on the same layout in 17 minutes: 29 checks passed, among them the bench (12 of
12 runs), the gate-level runs on the synthesized and the ECO netlist (24 of 24), coverage (100% of
617 lines and 249 branches), mutants (27 of 30 and 18 of 20, the same five survivors as release
1.0, none in the new logic) and the goals (10 of 10). The record check failed, because
``runs/signoff.csv`` had no row for ``henan_hist_eco1`` yet:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 838 s
   PASS  goals        10 of 10 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for henan_hist_eco1: run once with --record, and commit it
   SIGNOFF FAIL henan_hist_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

A second run of the same sign-off with ``--record`` wrote the 16 recorded figures of
``henan_hist_eco1`` into ``runs/signoff.csv`` and ended with
``SIGNOFF PASS henan_hist_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults,
record``, every figure equal to the first run.

Sign-off's mutant draw put no mutant in the new logic. Not run here: the release runs of both
configurations, which run release-1.1 made from a clean checkout.
