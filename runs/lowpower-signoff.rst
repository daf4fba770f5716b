lowpower-signoff: release 1.5 against release 1.6
=================================================

The release 1.6 column comes from the development build of commit 9da2793 (layout 2 of run
lowpower-layout): ``make lowpower-signoff``, whose sign-off run passed every check but the record,
which needs ``--record`` and a committed row, and the project's own scripts on the same build
(idle power, SRAM gates, skew, rules, scan, reset, spares, floorplan, abstract, proofs). The
release 1.5 column is run release-1.5 and run compact-signoff, with the idle figure and the power
breakdown of run power-plan. The workload power of both is sorted by ``make compact-power-breakdown``
and ``make lowpower-power-breakdown``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.5
     - release 1.6
   * - idle power at TT (project's measurement), without and with 8 x 3.333 mW
     - 46.85 mW, 73.52 mW: fails the 5 mW bound
     - 3.44 mW, 30.10 mW: passes
   * - idle power by group: sequential, combinational, clock, macro
     - 1.26, 0.01, 1.51, 44.07 mW
     - 1.26, 0.01, 1.14, 1.03 mW
   * - SRAM clock-pin toggles in the 2 us idle window
     - 64,000 (16 pins, 4,000 each)
     - 0
   * - workload power at TT (sign-off's power_mw, at most 81.75 mW)
     - 81.75 mW
     - 78.46 mW
   * - workload by class: clock, sequential, combinational, macro (with 26.66 mW assumed)
     - 2.45, 5.84, 2.59, 70.88 mW
     - 2.29, 5.84, 2.62, 67.70 mW
   * - workload: internal, switching, leakage
     - 50.00, 4.04, 1.05 mW
     - 46.72, 4.04, 1.05 mW
   * - workload by unit: pipelines (logic, SRAM), allocator, merge, intake, readout
     - 3.21 and 44.22, 2.35, 1.78, 0.44, 0.43 mW
     - 3.44 and 41.04, 2.34, 1.79, 0.43, 0.43 mW
   * - workload by unit: clock tree, hold buffers, ports, spares, control, slave, crossings
     - 1.88, 0.35, 0.14, 0.11, 0.08, 0.03, 0.08 mW
     - 1.52, 0.38, 0.14, 0.11, 0.07, 0.03, 0.08 mW
   * - SRAM port duty on the workload, read and write (each SRAM)
     - 89.92%, 95.33%
     - 89.92%, 95.33%
   * - SRAM clock-pin toggle rate on the workload, rclk and wclk
     - 2.000 and 2.000 per ns
     - 1.798 and 1.907 per ns
   * - clock gates, flops behind them, free-running flops
     - 65, 5,755, 654
     - 81 (16 on SRAM clock pins), 5,755, 654
   * - synthesized cells, placed cells (logic without taps and fill)
     - 18,533, 24,714
     - 18,573, 24,544
   * - hold buffers (tree, global route, ECO stage)
     - 3,047 (1,926, 592, 529)
     - 3,008 (1,953, 535, 520)
   * - placed utilization, wire length, vias
     - 64.1%, 151,474 um, 236,878
     - 64.1%, 153,888 um, 236,333
   * - global-route overflow, router violations
     - 0, 0
     - 0, 0
   * - setup at SS, func and shift
     - +86.4 ps, +1,563.9 ps
     - +86.4 ps, +1,561.7 ps
   * - hold at FF, func and shift
     - +10.1 ps, +10.1 ps
     - +10.1 ps, +10.1 ps
   * - worst setup path at SS (func)
     - ``u_merge.s2_sum[76]`` to ``u_merge.s3_inc[93]``
     - ``u_pipe_5.u_sram.u_macro/rdata_out[17]`` to ``u_readout.sum_data[92]``
   * - core skew over flops and SRAM clock pins, SS and FF (at most 80 ps)
     - 29.0, 15.5 ps
     - 30.6, 19.4 ps
   * - SRAM clock pins against the registers' mean, SS, TT, FF
     - within 10 ps at the tree stage
     - +0.7 to +9.2, -3.8 to +2.6, -6.5 to -0.7 ps
   * - SRAM clock slew at SS
     - buffer beside each SRAM
     - 75.5 to 77.1 ps (ICGx4, the gates' report on the skew check's parasitics); 102.6 ps at
       ``u_pipe_5`` on sign-off's worst path, against the SRAM's characterised 227 ps
   * - port registers against the mean, clk SS and FF (at most 50 ps), hclk SS
     - 10.9, 6.9, 0.7 ps
     - 13.0, 9.3, 0.9 ps
   * - mean clock arrival, clk SS, TT, FF
     - 203.4, 151.6, 122.5 ps
     - 192.6, 143.7, 116.8 ps
   * - mean clock arrival, hclk SS, TT, FF
     - 70.1, 50.7, 40.0 ps
     - 72.1, 52.1, 41.0 ps
   * - IR drop at 3.333 mW per SRAM, VDD and VSS (at most 2%)
     - 1.21%, 1.27%
     - 0.99%, 1.22%
   * - leakage at TT
     - 1.047 mW
     - 1.046 mW
   * - SLVT share, placed
     - 2.9%
     - 3.0%
   * - DRC (deck, shorts), LVS (opens)
     - pass, 0 shorts, 0 of 25,464 nets open
     - pass, 0 shorts, 0 of 25,299 nets open
   * - frozen ports, pins, pin order, outline against release 1.5
     - 
     - 0 changes each
   * - abstract against release 1.5's (``make lowpower-abstract-reference``)
     - 
     - 0 differences in 615 pins and 640 shapes, M9 straps included
   * - bench, coverage, mutants
     - 16 of 16, 100% and 100%, 28 of 30 and 18 of 20
     - 16 of 16, 100% and 100%, 28 of 30 and 18 of 20

Workload power fell by 3.29 mW, against the plan's 3.0 mW, and idle power by 43.41 mW. The SRAM
clock pins are the whole change at idle. At work the 16 gates cost 0.23 mW in the pipelines'
logic and remove 3.18 mW of clock-pin energy, and the tree lost the eight SRAM clock buffers and 19
of its own buffers (0.36 mW). The sign-off window holds the reset, the start-up clear and the
readout, where the ports are idle, so the duty stays as measured and only the edges change.

The worst setup path at SS now starts at an SRAM's gated read clock, with the same +86.4 ps as
release 1.5's merge path. The mean ``clk`` arrival is 10.8 ps earlier at SS, because the gates
replaced the SRAM clock buffers and the tree stage chose earlier feeds for them. Skew rose by 1.6 ps
at SS and 3.9 ps at FF, where the gated pins arrive slightly early.

Excerpts of sign-off's items are in ``runs/reports/lowpower-signoff.txt``.

Not run in this record: sign-off's record item (the release run records it), and the idle
measurement on a layout with the gates held open (fault 07 of run lowpower-faults).
