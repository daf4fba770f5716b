grade-baseline: release 1.1's routed layout timed at 1.000 ns
============================================================

``make grade-baseline`` (commit 79f15c1 and later) times the routed layout of release 1.1
(``build/eco1/pnr/final.def``, run eco1-1) with the grade's constraints: a ``clk`` period of
1.000 ns, the intake at 400 ps and the readout at 450 ps, the same uncertainties and 5% derates.
Sign-off's own run (``--only parasitics,slack``, with ``-D pnr=build/eco1/pnr``) extracts the
parasitics and times both modes at SS and FF. ``scripts/timing_groups.tcl`` then times each mode
and corner on those parasitics and lists every failing endpoint, and
``scripts/timing_groups.py`` groups the endpoints by pipeline stage. It is a timing run only.

Sign-off fails one item::

    FAIL  slack        44 of 45 items passed
          fail setup/func/SS: -0.030529 ns (at least 0), u_pipe_0.u_sram.u_macro/rdata_out[32] to
          u_pipe_0.write_count[23]$_DFF_P_/D; 178 of 13742 endpoints miss, by 1.585 ns in all
    figures: period_ns=1 setup_slack_ns=-0.030529 hold_slack_ns=0.008165

Hold at FF (+8.2 ps), setup at FF (+288.4 ps) and both checks in shift pass. Only setup at SS in
``func`` fails, in three groups of the plan's stages. The project's timer finds one endpoint more
than sign-off (``u_readout.sum_data[253]`` at -1.7 ps, +1.3 ps in sign-off) and agrees on the rest
within 1 ps, except one endpoint 4.3 ps worse.

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - merge stage 3
     - 2
     - -10.0
     - -17.8
     - ``u_merge.s2_carry[0]`` to ``u_merge.s3_inc[18]``
   * - SRAM to write data
     - 75
     - -30.6
     - -613.1
     - ``u_pipe_0`` SRAM ``rdata_out[32]`` to ``u_pipe_0.write_count[23]``
   * - SRAM to replica sum
     - 102
     - -30.3
     - -978.1
     - ``u_pipe_2`` SRAM ``rdata_out[0]`` to ``u_readout.sum_data[62]``
   * - every other group
     - 0
     - none
     - none
     - none

The worst path of each group, in ps at SS:

.. list-table::
   :header-rows: 1

   * - item
     - SRAM to ``write_count[23]``
     - SRAM to ``sum_data[62]``
     - ``s2_carry[0]`` to ``s3_inc[18]``
   * - launch clock at the start pin
     - 209.5
     - 219.5
     - 217.3
   * - capture clock at the flop
     - 182.9
     - 184.0
     - 181.6
   * - common path pessimism removed
     - 19.6
     - 11.2
     - 18.8
   * - clock to output
     - 239.8 (SRAM access)
     - 239.8 (SRAM access)
     - 101.6 (``SDFHx1`` RVT)
   * - cells (count)
     - 718.8 (27)
     - 700.5 (31)
     - 818.0 (35)
   * - wire
     - 4.2
     - 2.8
     - 4.2
   * - setup
     - 28.0
     - 29.6
     - 36.1
   * - slack
     - -30.6
     - -30.3
     - -10.0

The cause is the same in all three: an adder that synthesis built as a ripple chain at 1.111 ns,
where it had room. The write data path runs from the SRAM through the one-hot forward select, a
33-bit add of the 19-bit increment (full adders, then a chain of AND gates for the upper 13 bits)
and the saturation select. The replica sum adds two 32-bit counts through a chain of full adders.
Stage 3 adds the carry-save pair of stage 2 in full adders. The SRAM clock pins arrive 27 to 35 ps
after the capture flops' clock, through their own buffer on the register tree, which leaves 7 to
24 ps of skew against these paths after pessimism removal. The fixes follow in run grade-layout.

Left out: the fabric side (``hclk`` registers, the AHB ports and the fabric half of the
crossings) is not grouped by stage. Its endpoints fall under "other", and none fails.
