layout-1: first full sign-off run
=================================

The flow ran from the RTL at a58d01e to GDS (``make final``, 3.5 minutes on four threads), and
``signoff run`` checked it in full at commit c40fe19 (11 minutes).

Floorplan: the scan-mapped netlist with padding (3,567 um2 of cells, 216 um2 of padding, 2,247 um2
of SRAMs) gives a core of 88.29 x 133.38 um at 52%. Four stripes of 33.3 um would leave less than
the 6 um needed between SRAMs, so the floorplan stage placed two rows of two banks.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   FAIL  electrical   8 of 13 items passed
           fail slew/func/SS: 12 pins over; worst rebuffer213/A 0.6846 ns (at most 0.32)
           fail port_buffers: 48 ports meet logic with no buffer or pad between: haddr[1], ...
   FAIL  coverage     2 of 3 items passed
           fail branches: 87.552 % (at least 90), 211 of 241 covered
   FAIL  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  ir           drop/VDD 1.8467 % (at most 2), 12.9 mV at u_pipe_4.u_sram.u_macro
   ERROR record       runs/signoff.csv has no row for henan_hist
   figures: setup_slack_ns=0.04228 hold_slack_ns=0.005709 die_area_um2=12291 power_mw=73.614

Every other check passed: crossings, equivalence, rtl, gatesim, clocks, sdc, constrained,
exceptions, drc, lvs, routing, placement, grid, power. The bench then had its workload run only,
which explains coverage and mutants.

Diagnosis of the electrical misses: the slew misses all lie on the ``scan_en`` tree, which the
repairs built from ``INVxp33`` cells because the constraints hold ``scan_en`` constant and a
constant net has no slew in the flow's timer. The flow had no port buffering, so 48 ports met
logic directly. The fix is the run port-buffers.

The detailed router converged to 0 violations. Area and cell counts of this run were not kept,
because the next run overwrote them.
