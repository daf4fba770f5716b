lowpower-layout: the low-power part placed and routed
=====================================================

Release 1.6's copy was synthesized (18,581 cells, 6,315 registers, against the compact part's
18,541) and placed and routed by the flow in release 1.5's outline, pins and grid, with the
settings of ``lowpower/settings.tcl`` after release 1.5's. Two layouts were built. Each was judged
at placement and global route (worst path at SS, hold at FF, the SRAM gates' arrivals, overflow)
and run through the project's checks. The second is the release's layout.

Layout 1 (commit adffc27's flow, before the root setting)
---------------------------------------------------------

Placement matched release 1.5 (start utilization 60.8%, detailed placement +8.1 ps at SS), and the
tree stage placed the 16 gates beside their pins as ICGx4. Fed from the leaves within 30 um, the
pins arrived 210.6 to 257.2 ps against the registers' mean of 227.7 ps. The late ones (pipelines 6
and 7, up to +29.5 ps) had no earlier feed, because a leaf's nets are the latest the tree has near
an SRAM and the gate is slower than release 1.5's buffer. Global route ended without overflow, and
the router finished with 0 violations, +85.6 ps at SS and +12.3 ps at FF in the flow.

The rules check failed on the clock trunk:

.. code-block:: text

   clock_trunks: FAIL 3 violations; 81 clock nets from clk hclk, 7 trunk nets, 2.069 um of trunk wire on lower layers away from pins
     clk: M4 wire at (40.560 0.048) (41.565 0.072) lies outside M6/M7 and farther than 1.0 um from the net's pins
     clk: M3 wire at (41.544 0.051) (41.562 1.115) lies outside M6/M7 and farther than 1.0 um from the net's pins

The tree builder put the ``clk`` root buffer in the first row 1.1 um east of the pin, and the router
joined them on M2 to M4, just beyond the check's 1 um of pin access. In release 1.5 the buffer stood
0.6 um higher and the router took M6 and M7.

Two changes went into layout 2, both settings that are off by default:

- ``clock_roots_over_ports {clk}`` moves the root buffer after the tree so that its input stands
  over the port's pin, which makes the net pin access alone;
- the gate's feeds include the nets one level above the leaves, so that a late pin can take an
  earlier feed.

Layout 2 (commit 9da2793)
-------------------------

.. code-block:: text

   u_pipe_0.u_sram.u_macro/rclk: gate u_pipe_0.u_sram.u_read_clock_gate.u_icg fed from clknet_leaf_4_clk, 223.8 ps against the registers' mean of 227.7 ps
   u_pipe_7.u_sram.u_macro/wclk: gate u_pipe_7.u_sram.u_write_clock_gate.u_icg fed from clknet_leaf_3_clk, 234.0 ps against the registers' mean of 227.7 ps
   clkbuf_0_clk: input moved over the clk pin

The 16 pins came within -7.6 and +7.1 ps of the registers' mean at the tree stage. Global route had
no overflow after its repair (tightest layer M3 at 37.5%), with +83.0 ps at SS and +30.2 ps of hold
at SS before detailed routing. The router finished with 0 violations and no antenna violation.

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted)
     - layout 1
     - layout 2
   * - setup at SS, func
     - +85.6 ps
     - +81.5 ps
   * - hold at FF, func and shift
     - +12.3 ps
     - +10.4 ps
   * - SRAM pins against the registers' mean at the tree stage
     - -17.1 to +29.5 ps
     - -7.6 to +7.1 ps
   * - rules (trunks, reserved M7, padding)
     - fail (trunks)
     - pass
   * - core skew, SS and FF (skew check)
     - not run
     - 30.6 and 19.4 ps
   * - router violations
     - 0
     - 0

On layout 2 every project check passed: the rules, the skew at SS and FF (6,308 registers and 16
SRAM clock pins, 510 port registers within 50 ps), scan shift through the 8 chains, and the
four-state reset check on the copy's RTL and on the routed netlist. The SRAM gates' report
(``make lowpower-sram-gates``) reads, on the skew check's parasitics:

.. code-block:: text

   corner SS: pins +0.7 to +9.2 ps from the registers' mean, slew 75.5 to 77.1 ps, enable setup at least 230.3 ps, read paths' setup at least 87.9 ps
   corner TT: pins -3.8 to +2.6 ps, slew 47.0 to 48.6 ps
   corner FF: pins -6.5 to -0.7 ps, slew 32.7 to 33.8 ps, enable hold at least 122.1 ps

The gate adds 84 ps of unshared clock path at SS (about 40 ps at FF) ahead of each SRAM, whose 5%
OCV is about 4 ps. The whole sign-off run on layout 2 is run lowpower-signoff.
