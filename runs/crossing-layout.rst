crossing-layout: the parts with the reset sampling
==================================================

The reset sampling (``eco/reset_crossing/rtl.patch``) adds one flop on each reset indication that
crosses a domain, so every part from release 1.1 on was built again on the development build:
release 1.1.1 as a functional ECO on release 1.0's routed database, releases 1.3.1, 1.5.1, 1.6.1
and 1.7.1 placed and routed anew, and release 1.4.1 as the metal-only change of CORE_RESET on
release 1.3.1's layout. Release 1.0 is the frozen design and was rebuilt byte for byte. The runs
below were made between commits 8c2c7b0 and 947cc0d, one part at a time at four threads (eight in
detailed routing).

ECO of release 1.1.1
--------------------

The first compare-point run on the new netlist failed its own check with fresh patterns::

   cones: 606 of 7903 compare points taken, 500 cells added, 410 removed, 1199 nets touched, 8.2 s
   FAIL: the patched routed netlist differs from the new netlist at 1 of 7903 compare points;
         first problem: compare point u_cdc.events[1]$_DFF_P_/D differs from the new netlist

The D input of ``events[1]`` reads the sampled fabric reset through ``status_launch``, and its
cone had been ended at a routed net that carried the same signature under the 4,096 patterns but
read the raw indication. The difference needs the new flop and a rare state of the status channel
at once. The script now takes every point whose cone reads a register that the release lacks, and
never matches such a net to a routed one. That run passed its check but took 620 points and gave
550 cells added and 477 removed, against the ECO's goal of at most 250 removed, because every cone
behind the raw indication was copied.

The script then learned to move loads: a new register that samples a net the release already has
takes that net's loads on its output, through an inverter where the flop gives QN, and the cones
behind the loads stay. The move is kept only where it leaves fewer points to take. Both sampling
flops moved three loads each::

   cones: 557 of 7903 compare points taken, 440 cells added, 220 removed, 1054 nets touched, 12.4 s
   loads moved: 3 loads of net _07800_ to new register u_cdc.core_reset_sampled_n$_DFF_P_ (QN, through an inverter)
   loads moved: 3 loads of net _17818_ to new register u_cdc.fabric_reset_sampled_n$_DFF_P_ (QN, through an inverter)
   PASS: the patched routed netlist equals the new netlist on 7903 compare points under 4096 fresh random patterns

After the repair rounds the change list gave 549 cells added, 220 removed, 47 resized and 0 moved
(sign-off's frozen check counts 49 resized and 1,560 nets rerouted).

Clock trunks below the gates
----------------------------

The corrected rules check (run rules-gates) failed the first layout of release 1.5.1 with 19
trunk violations (0.611 um) on two gated subtrees' nets, where M6 steps down to M4 and M5 around
a supply via's landing, and the first layout of release 1.7.1 with a 2.1 um M2 wire on
``clknet_2_3__f__07350_``, whose driver and only load are two buffers 2.1 um apart. Their global
routes were on M6 as set, and the detailed router had left the guides. The ECO stage now finds each
trunk net's wiring off M6 and M7 away from its pins, blocks each such piece on its own layer (and
M3 to M5 a quarter micron around it when the net steps down again), routes the net again and takes
the blockages out. On the 2.1 um net the router moved the M2 wire one track over in each of three
rounds before it took M6 in the fourth. Every layout without such steps was rebuilt byte for byte
(releases 1.0, 1.1.1 and 1.3.1 against their checksums).

CORE_RESET
----------

The first sign-off of release 1.5.1 failed the bench's ``core_reset_flag`` run on the RTL and both
netlists::

   BENCH FAIL at 3495.050 ns: CORE_RESET 0 after a core reset
   BENCH FAIL at 3495.050 ns: CORE_IN_RESET 1 with CORE_RESET 0

With both bits behind the sampling flop, CORE_RESET was set one edge after CORE_IN_RESET first read
1, so a read loaded at that edge showed CORE_IN_RESET alone more than one ``hclk`` period after
``rst_n`` fell, which the bench allows only within one period. CORE_RESET is a single flop, so it
may read the synchronizer straight. ``eco/reset_crossing/core_reset.patch`` does that in the parts
with CORE_RESET, and the bench's twelve runs passed on the copy.

The metal-only change of release 1.4.1 then needed the assertion as one more input of the spares.
The gate table of release 1.4 with an AOI22 in place of its NOR2 traced at 15 nets against the goal
of 14. A STATUS-read net that would join two inputs is not in the netlist. The table now holds the
bit without a clear in one AOI21 from the flop's QN, which removes the inverter and the NAND2,
joins CORE_IN_RESET in a NOR2 and the assertion and the fabric reset in an AOI22, and gives the
held value to hrdata[7]'s AO32, equal to CORE_RESET in a read's data phase, where no write is::

   pass check core_reset_d: equals hresetn & (!(u_cdc.u_core_reset_seen.stage_two | (test_mode & rst_n)) | ...) over 16 inputs
   pass check hrdata7_next: equals hresetn & u_regs.data_phase & !u_regs.hreadyout & ... over 10 inputs
   nets touched: 14
   TRACE PASS
   eco: 165665 cells, none added, removed, moved or resized

Other results
-------------

The grade's and the 64-word part's first sign-offs stopped in make, because each reads the abstract
of the part before it, which its own sign-off target builds. ``make signoff`` runs the parts in
that order.

.. list-table::
   :header-rows: 1

   * - part
     - layout
     - trunk repair
     - router violations
   * - 1.0
     - as released
     - none
     - 0
   * - 1.1.1
     - ECO on 1.0
     - none
     - 0
   * - 1.3.1
     - anew
     - none
     - 0
   * - 1.4.1
     - spares on 1.3.1, 14 nets
     - none
     - 0
   * - 1.5.1
     - anew
     - 3 nets (the ``clk`` port net and two tree nets), two rounds
     - 0
   * - 1.6.1
     - anew
     - none
     - 0
   * - 1.7.1
     - anew
     - none (the 2.1 um M2 join of the first layout took four rounds)
     - 0

Sign-off of these layouts is in run release-crossing.
