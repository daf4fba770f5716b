spare-signoff: the grade with spares against release 1.2
========================================================

``make GRADE=grade/grade.mk signoff-grade`` at commit 68fb135 (the layout of spare-3, run
spare-layout) ran every project script on the routed grade with spares and then sign-off. Every
check of sign-off passed except ``record``, which compares the figures with those recorded for
release 1.2 in ``runs/signoff.csv`` and found the cell area 3% larger and setup 25 ps better; the
release run records the new figures (run release-1.3). The project's scripts passed: spares,
rules, skew at SS and FF, scan shift, four-state reset simulation, floorplan and scan check, both
equivalence jobs on the synthesized and the routed netlist, the pin table, the abstract against
release 1.1's and the hand-off checks. Release 1.2's figures are those of its own build (run
release-1.2, commit 0ba3bb7).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - placed cells (sign-off)
     - 23,580
     - 24,824
   * - spare cells, of them flops; tie cells
     - none
     - 756, 108; 108
   * - utilization, start and placed
     - 51.38%, 53.4%
     - 52.20%, 54.4%
   * - SLVT share of placed cells
     - 2.3%
     - 2.7% (659 of 24,824)
   * - setup at SS, ``func`` and ``shift``
     - +79.4 ps, +1,568.6 ps
     - +104.3 ps, +1,565.1 ps
   * - setup at FF, ``func``
     - +305.8 ps
     - +311.6 ps
   * - hold at SS, ``func`` and ``shift``
     - +15.2 ps, +12.0 ps
     - +34.7 ps, +34.7 ps
   * - hold at FF, ``func`` and ``shift``
     - +4.2 ps, +2.9 ps
     - +9.8 ps, +9.8 ps
   * - hold buffers of the hold repair at global route, and of the ECO
     - 650, none
     - 683, 529
   * - overflow at the end of global routing
     - none (read again, run spare-layout)
     - none
   * - detailed router violations, sign-off drc
     - 0, pass
     - 0, pass
   * - wire length
     - 152,069 um
     - 154,338 um
   * - power on the workload at TT, of it clock tree
     - 81.67 mW, 2.508 mW
     - 81.85 mW, 2.515 mW
   * - leakage at TT
     - 1.045 mW
     - 1.046 mW
   * - static IR drop, VDD and VSS, 3.333 mW per SRAM
     - 1.40%, 1.27%
     - 1.43%, 1.27%
   * - core skew at SS and FF (project's script)
     - 22.6 ps, 14.1 ps
     - 23.9 ps, 14.5 ps
   * - port registers within 50 ps of the mean
     - 508 of 508
     - 508 of 508
   * - mean insertion delay of ``clk``, SS, TT, FF
     - 206.2, 154.8, 126.3 ps
     - 199.9, 149.4, 121.3 ps
   * - mean insertion delay of ``hclk``, SS, TT, FF
     - 63.9, 46.7, 37.2 ps
     - 63.4, 46.7, 37.4 ps
   * - scan chains
     - 8 of 786 or 787 flops, one lockup latch
     - 8 of 800 or 801 flops (6,403, of them 108 spares), one lockup latch

The spare check on the routed layout::

    pass islands: 54 islands, spare_islands 54; largest 4.48 x 0.54 um (middle5)
    pass tied inputs: 1620 spare inputs (logic inputs and flop D) on their own island's tie-low net, 54 tie-low nets
    pass open outputs: 702 logic and tie-high outputs open, 54 tie-low nets reaching only their own island's spare inputs
    pass points: 864 of 864 spare and tie cells of the start database at their points, masters and orientations, FIXED
    pass flops: 108 spare flops, 104 on clk and 4 on hclk as their islands' rule gives (104 of 6314 registers on
         hclk); islands with an hclk flop: south0 south1 south2 south3; hclk registers to those islands at most 11.74 um
           note: strip2: nearest hclk register u_cdc.fabric_done$_SDFF_PP0_ at 15.53 um, within 1 um of the bound, either clock taken
    pass chains: 8 chains of 800 800 801 800 800 801 800 801 flops, spare flops 16 15 7 16 12 4 20 18; 6403 of 6403 scan flops
    pass reach: worst 12.83 um, bound 15 um (_25332_ at (45.06, 120.28), nearest island north4); 23960 logic cells, 0 beyond

Sign-off's worst paths::

    slack setup/func/SS  0.10427 ns, u_pipe_6.u_sram.u_macro/rdata_out[0] to u_pipe_6.write_count[21]$_DFF_P_/D
    slack hold/func/FF   0.009808 ns, spare_strip15_SDFHx1_1/QN to u_pipe_4.read_word[2]$_DFF_P_/SI
    slack hold/shift/FF  0.009808 ns, spare_strip15_SDFHx1_1/QN to u_pipe_4.read_word[2]$_DFF_P_/SI
    ir drop/VDD          1.4347 % (at most 2), 10 mV at hold5072 (56.403, 49.95)
    equiv registers      6385 of 6385 registers' next states proved equal to the synthesised netlist
    rtl registers        6385 of 6385 registers' next states proved equal to the RTL
    frozen               ports, pins, pin_order, outline: 0 changes

Setup improved by 25 ps, on the same RTL and netlist, because placement and the trees were built
anew around the fixed islands; the worst path is the same kind as release 1.2's, an SRAM read into
a write counter. The spare flops add 0.007 mW to the clock tree's power and 0.001 mW of leakage.
Hold at FF now ends at the ECO's margin less sign-off's difference from the flow. Not measured:
leakage at SS, and any metal-only change made with the spares (SP-7).
