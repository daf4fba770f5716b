eco2-signoff: release 1.3 against release 1.4
=============================================

Both columns come from run release-1.4, the clean-checkout ``make signoff SIGNOFF_ARGS=--record``
of commit b6d9b55: sign-off's report of ``henan_hist_1ghz`` on release 1.3's rebuilt layout (its
DEF equal to the released one) and of ``henan_hist_1ghz_eco2`` on the change made from it, with the
project's own scripts on each. The change's DEF is byte for byte that of the development build of
run eco2-layout (sha256 d51e47f7...).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.3
     - release 1.4
   * - placed cells (logic cells without taps and fill)
     - 24,824
     - 24,824
   * - cells added, removed, moved, resized (sign-off's frozen check against release 1.3)
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 14, the gate table's nets (bound 14)
   * - signal nets, wire length, vias
     - 25,474, 154,338 um, 237,742
     - 25,479, 154,409 um, 237,785
   * - setup of register paths at SS, func and shift
     - +104.3 ps, +4,824 ps
     - +104.3 ps, +4,824 ps
   * - setup of register paths at FF, func and shift
     - +311.6 ps, +4,876 ps
     - +311.6 ps, +4,876 ps
   * - hold at SS, func and shift
     - +34.7 ps, +34.7 ps
     - +34.7 ps, +34.7 ps
   * - hold at FF, func and shift
     - +9.8 ps, +9.8 ps
     - +9.8 ps, +9.8 ps
   * - port registers, ``clk`` (bound 50 ps), at SS
     - 507, worst 5.0 ps from the mean
     - 507, worst 5.0 ps from the mean
   * - port registers, ``hclk`` (bound 125 ps), at SS
     - 86, worst 1.1 ps from the mean
     - 87 (the new register reads ``hwdata[7]``), worst 1.1 ps from the mean
   * - core skew, project's script, SS and FF (bound 80 ps)
     - 23.9 ps, 14.5 ps
     - 23.9 ps, 14.5 ps
   * - static IR drop, VDD and VSS (bound 2%)
     - 1.43%, 1.27%
     - 1.43%, 1.27%
   * - power on the workload at TT, leakage
     - 81.849 mW, 1.046 mW
     - 81.849 mW, 1.046 mW
   * - DRC (sign-off's deck and the router), LVS
     - pass, 0; pass
     - pass, 0; pass
   * - free spares
     - 54 islands of 12 logic spares and 2 flops
     - the same, but south2 with 7 logic spares and its ``clk`` flop: 643 logic spares and 107
       flops free

The change moves no figure of the block's timing, skew, drop or power: its paths are on ``hclk`` at
2.5 ns, and the workload barely toggles the new bit. The worst paths stay those of release 1.3:

.. code-block:: text

   slack setup/func/SS pass 0.10427 ns, u_pipe_6.u_sram.u_macro/rdata_out[0] to u_pipe_6.write_count[21]$_DFF_P_/D
   slack hold/func/FF pass 0.009808 ns, spare_strip15_SDFHx1_1/QN to u_pipe_4.read_word[2]$_DFF_P_/SI
   slack setup/shift/SS pass 4.8241 ns, spare_south3_SDFHx1_0/QN to scan_lockup_0_0/D
   slack hold/shift/FF pass 0.009808 ns, spare_strip15_SDFHx1_1/QN to u_pipe_4.read_word[2]$_DFF_P_/SI

The new register's own paths, from the layout stage's timer on its extracted parasitics, are in
``runs/reports/eco2-signoff.txt``: setup at SS +836.5 ps from ``hresetn`` through the NOR2 and hold
at FF +29.2 ps from ``hwdata[7]`` through the NAND2, AOI21 and NOR2 in func, and at ``hrdata[7]``
setup +710.4 ps and hold +60.4 ps.

The NETS sections of the two DEFs differ in the routes of exactly the table's 14 nets, read for
this record; sign-off's figure of 14 rerouted nets agrees.
