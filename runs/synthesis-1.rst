synthesis-1: size of the full design
====================================

Synthesis of the full design at commit a58d01e (``LANES`` = 8, four banks of two replicas, eight
SRAMs, 1,024 bins), run by ``make synth``. The synthesis report gave 18,260 cells with the eight
SRAMs, 6,545 of them registers, and an area of 5,298.2 um2. Its estimate of the layout missed the
1,111 ps clock by 13 ps. The project's threshold-voltage count of the netlist gave:

.. code-block:: text

   cells 18252: RVT 16162, LVT 1338, SLVT 752 (4.1%, limit 35%)

The design comes to 18,252 cells against the planned 48,000, 38% of the plan. The lane count is
8, the largest that the plan allows (6 to 8). At 10 lanes an earlier synthesis gave 20,927 cells,
and 9 or 10 lanes are excluded because a vector of distinct bins could never be taken in one cycle.
The gap is therefore not closed: no logic is added to reach a size, and no function is cut. The
register count (6,545) is near the plan's 7,100 flops, so the difference lies in the plan's
estimate of the combinational logic, which is not analysed further here.

The estimate's late path runs from ``rst_n`` through the reset gating of ``m_axis_tvalid``, a path
that the timer of the layout and of sign-off does not trace (the flops' clear arcs), so it does
not bind. Sign-off's rtl check and equivalence pass on this netlist (see layout-1).

Consequences: the outline at 52% utilization is 90.45 x 135.54 um, which cannot stack the four
bank stripes (158.4 um), and the macros stand in two rows of two banks (see layout-1).
