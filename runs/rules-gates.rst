rules-gates: the clock trunk rule below the clock gates
=======================================================

The manufacturability rules check walks the clock nets from the ``clk`` and ``hclk`` ports through
buffers and inverters, and judges every clock net without a clock sink as a trunk net, which must
run on M6 and M7 apart from pin access. Up to commit dc975c0 (script of 4b9d1ab) the walk went
through a cell with a clock input only when the cell's output pin had ``USE CLOCK`` in the LEF. The
kit's integrated clock gates (ICGx1 to ICGx8DC in all three flavours) declare ``GCLK`` as
``USE SIGNAL``, so the walk stopped at every gate. The buffered subtrees below the 65 gates of
releases 1.0 to 1.5, the 81 of release 1.6 and the 97 of release 1.7 were never judged.

At commit 6c92c4f the check reads the sequential cells' Liberty (the RVT, LVT and SLVT files at TT,
added to the check's arguments in ``scripts/checks.mk``) and goes through every cell marked
``clock_gating_integrated_cell``, from its ``clock_gate_clock_pin`` to its ``clock_gate_out_pin``.
Flops and latches also have a clock input and a single output, so the LEF alone cannot tell them
from a gate. A clock pin on the walk whose cell no Liberty file describes stops the check with exit
2. The net that drives a gate's clock input still counts as a leaf net, because the gate's ``CLK``
is a clock sink. The summary line now gives the number of gates followed.

Case
----

``tests/cases/rules/gated.def`` is the clean case with an ICGx1_ASAP7_75t_R between the two clock
buffers. The net from the gate's ``GCLK`` to the second buffer runs on M3, a shape 5.56 um long.
``make checks-cases`` requires it to fail the trunk rule alone, with the M3 message, and requires
a run with the SLVT Liberty alone to stop on the RVT gate.

.. list-table::
   :header-rows: 1

   * - case
     - script of 4b9d1ab
     - script of 6c92c4f
   * - clean
     - pass, 3 clock nets, 2 trunk nets
     - pass, 3 clock nets, 2 trunk nets, 0 gates
   * - bad
     - FAIL 3 of 3 rules
     - FAIL 3 of 3 rules
   * - gated
     - pass, 2 clock nets, 1 trunk net
     - FAIL 1 of 3 rules, 4 clock nets, 2 trunk nets, 1 gate
   * - gated, SLVT Liberty only
     - not run (no ``--liberty`` option)
     - cannot check, exit 2

.. code-block:: text

   clock_trunks: FAIL 1 violations; 4 clock nets from clk, 2 trunk nets, 1 clock gates followed, 5.560 um of trunk wire on lower layers away from pins
     clk_gated: M3 wire at (4.500 1.206) (10.060 1.224) lies outside M6/M7 and farther than 1.0 um from the net's pins

The same layout with a BUFx4_ASAP7_75t_R in place of the gate gives the same M3 line with the new
script. ``make checks-cases`` passed, once with ``BUILD`` in a work folder and once with the default build folder.

Released layouts
----------------

The seven routed DEFs were copied from the build folder once ``scripts/check_released.py --table
runs/released.sha256`` printed ``RELEASED PASS``, and each copy's sha256 was checked against the
table, whose rows come from run release-1.7 (clean clone of 76c95b8). Both scripts ran on the copies
with the arguments of each configuration's ``check-rules`` target, as ``make -n`` prints them with
that configuration's ``GRADE``: the technology, cell and SRAM LEFs (``fakeregfile_64x64`` for
release 1.7, ``fakeregfile_128x64`` for the others), the three Liberty files for the new script, macro clock pins ``rclk`` and ``wclk``, 1.0 um of pin
access, clock ports ``clk`` and ``hclk``, and a list of 129 pin-dense masters written by
``scripts/dense_cells.tcl`` as the target writes it.

.. list-table::
   :header-rows: 1

   * - release
     - before: clock nets
     - before: trunk nets
     - before: verdict
     - after: clock nets
     - after: trunk nets
     - gates followed
     - after: verdict
   * - 1.0
     - 125
     - 22
     - RULES PASS
     - 360
     - 80
     - 65
     - RULES PASS
   * - 1.1
     - 125
     - 22
     - RULES PASS
     - 360
     - 80
     - 65
     - RULES PASS
   * - 1.3
     - 98
     - 19
     - RULES PASS
     - 334
     - 77
     - 65
     - RULES PASS
   * - 1.4
     - 98
     - 19
     - RULES PASS
     - 334
     - 77
     - 65
     - RULES PASS
   * - 1.5
     - 131
     - 33
     - RULES PASS
     - 372
     - 93
     - 65
     - RULES FAIL (clock trunks, 9 violations, 0.404 um)
   * - 1.6
     - 81
     - 11
     - RULES PASS
     - 361
     - 73
     - 81
     - RULES PASS
   * - 1.7
     - 92
     - 19
     - RULES PASS
     - 386
     - 83
     - 97
     - RULES PASS

The reserved M7 and padding rules gave the same figures with both scripts. Release 1.5 fails on
one trunk net below the gate ``u_readout.entry[3].u_entry_gate.u_icg``. The net
``clknet_2_0__f__06831_`` runs on M6 and M7 from the BUFx12f ``clkbuf_2_0__f__06831_`` to five leaf
buffers. At x = 53.34 to 53.58 um it leaves M6 for M4 and comes back, which leaves 0.264 um of M4
wire, four M5 stubs of 0.140 um in all, two VIA45 and two VIA56. A VDD via stack from M5 to M7
stands there (x = 53.429 to 53.483 um), and its M6 landing ends 0.043 um below the trunk wire.

.. code-block:: text

   clock_trunks: FAIL 9 violations; 372 clock nets from clk hclk, 93 trunk nets, 65 clock gates followed, 0.404 um of trunk wire on lower layers away from pins
     clknet_2_0__f__06831_: M4 wire at (53.328 119.664) (53.592 119.688) lies outside M6/M7 and farther than 1.0 um from the net's pins
     clknet_2_0__f__06831_: M5 wire at (53.568 119.664) (53.592 119.708) lies outside M6/M7 and farther than 1.0 um from the net's pins

No layout or flow file was changed, so release 1.5's failure stands. The ``check-rules`` target
itself did not run on the shared build, whose layouts were being rebuilt, and no sign-off ran.
