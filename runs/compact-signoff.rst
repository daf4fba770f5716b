compact-signoff: release 1.4 against release 1.5
================================================

Both columns come from run release-1.5, the clean-checkout ``make signoff SIGNOFF_ARGS=--record``
of commit 0bce447: sign-off's report of ``henan_hist_1ghz_eco2`` on release 1.4's rebuilt layout
(its DEF equal to the released one) and of ``henan_hist_compact`` on the derivative, with the
project's own scripts on each. The derivative's DEF is byte for byte that of the development
build of run compact-layout (sha256 136fba19ab7bf0cf...).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.4
     - release 1.5
   * - die, core
     - 90.45 x 135.54 um (12,259.6 um2), 88.29 x 133.38 um (11,776.1 um2)
     - 83.268 x 124.74 um (10,386.9 um2), 81.108 x 122.58 um (9,942.2 um2)
   * - start utilization (floorplan check), placed (sign-off)
     - 52.2%, 54.4%
     - 61.6%, 64.1%
   * - synthesized cells, placed cells (logic cells without taps and fill)
     - 18,533 (the copy, for the proofs), 24,824
     - 18,533, 24,714
   * - hold buffers (tree, global route, ECO stage)
     - 2,927 (1,696, 702, 529)
     - 3,047 (1,926, 592, 529)
   * - spare islands, spares
     - 54, 756 spares and 108 tie cells (6 in use)
     - 47, 658 spares and 94 tie cells (none in use)
   * - signal wire length, vias
     - 154,409 um, 237,785
     - 151,474 um, 236,878
   * - global-route overflow
     - none
     - none
   * - setup of register paths at SS, func and shift
     - +104.3 ps, +4,824 ps
     - +86.4 ps, +4,811 ps
   * - setup at FF, func and shift
     - +311.6 ps, +4,876 ps
     - +298.8 ps, +4,871 ps
   * - hold at SS, func and shift
     - +34.7 ps, +34.7 ps
     - +36.4 ps, +36.4 ps
   * - hold at FF, func and shift
     - +9.8 ps, +9.8 ps
     - +10.1 ps, +10.1 ps
   * - port registers, ``clk`` (bound 50 ps), at SS
     - 507, worst 5.0 ps from the mean
     - 507, worst 10.9 ps from the mean
   * - port registers, ``hclk`` (bound 125 ps), at SS
     - 87, worst 1.1 ps from the mean
     - 87, worst 0.7 ps from the mean
   * - core skew, project's script, SS and FF (bound 80 ps)
     - 23.9 ps, 14.5 ps
     - 29.0 ps, 15.5 ps
   * - mean clock arrival at SS, ``clk`` and ``hclk``
     - 199.9 ps, 63.4 ps
     - 203.4 ps, 70.1 ps
   * - static IR drop, VDD and VSS (bound 2%)
     - 1.43%, 1.27%
     - 1.21%, 1.27%
   * - power on the workload at TT, leakage
     - 81.849 mW, 1.046 mW
     - 81.754 mW, 1.047 mW
   * - DRC (sign-off's deck and the router), LVS
     - pass, 0; pass
     - pass, 0; pass

The derivative gives up 18 ps of setup at SS against release 1.4 and keeps its hold. Its worst
setup path is in the merge unit's carry into the increment stage, the path that global route
showed first, where release 1.4's was an SRAM read into a write count:

.. code-block:: text

   slack setup/func/SS pass 0.086369 ns, u_merge.s2_sum[76]$_DFF_P_/QN to u_merge.s3_inc[93]$_DFF_P_/D
   slack hold/func/FF pass 0.010116 ns, u_pipe_5.write_count[21]$_DFF_P_/QN to u_pipe_5.previous_count[19]$_DFF_P_/SI
   slack setup/shift/SS pass 4.8112 ns, spare_strip2_SDFHx1_0/QN to scan_lockup_0_0/D
   slack hold/shift/FF pass 0.010116 ns, u_pipe_5.write_count[21]$_DFF_P_/QN to u_pipe_5.previous_count[19]$_DFF_P_/SI
   drop/VDD pass 1.2083 % (at most 2), 8.46 mV at u_pipe_3_u_sram_u_macro_clock_buffer (63.99, 45.63)
   drop/VSS pass 1.2717 % (at most 2), 8.9 mV at u_pipe_5.u_sram.u_macro (34.804, 97.152)

The drop on VDD fell from 1.43% to 1.21%, where the plan had scaled it up to about 1.7% from the
cells' current density. The worst VDD point moved from a hold buffer in the middle band (release
1.4) to an SRAM clock buffer. Why the smaller core drops less was not traced further, and the
plan's estimate proved pessimistic by half a point. The VSS drop, set by an SRAM's stack, is
unchanged, as the plan expected.

The project's scripts passed on the derivative in the same run: rules (433 of 1,301 M7 tracks
reserved and free, 7,089 padded instances), skew (29.0 and 15.5 ps, 508 port registers within
50 ps), scan shift through the 8 chains, the reset simulation of the copy's RTL and of the routed
netlist, the floorplan and scan check at the frozen outline (start 61.62% against 61.5%), the
spare check (47 islands, worst reach 12.77 um) with ``far_islands.py --none`` (no island beyond
15 um of a logic cell; the same script fails on release 1.4's north0, 17.7 um), the abstract
check of its own footprint, the model check, the SLVT share (2.9% placed), the design-file and
pin-table checks, and the proofs of the synthesized, placed and routed netlists against release
1.4's RTL. ``--record`` added the derivative's rows to ``runs/signoff.csv``.
