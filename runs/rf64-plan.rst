rf64-plan: floorplan trials of release 1.7 at placement
=======================================================

Two arrangements of the sixteen 64-word files were taken through global placement on the same
synthesized copy (19,151 cells) in release 1.4's outline with the grade's pins. The first is the
plan's: four full-height columns of four abutted files at the west and east edges, with a central
channel for intake, merge and allocator (``rf64/settings.tcl``, run 1 of run rf64-layout). The
second keeps the grade's four columns (die x 8.496, 33.072, 45.360 and 69.936 um) in two rows,
each 128-word place taken by a stack of two files, with a middle band of 12.6 um between the rows
(``rf64/rows.tcl``, ``make GRADE=rf64/rows.mk place_global``, build ``build/rf64_rows``).

.. list-table::
   :header-rows: 1

   * - figure
     - four full-height columns
     - two rows of half-height stacks
   * - M9 straps at release 1.4's origin (8.912 um)
     - built, every M7 landing on a kept track
     - "the straps at 8.912 um need a cut or an added strap"; the trial let the grid stage search
   * - start utilization
     - 64.89% (3,042 taps)
     - 65.06% (3,716 taps)
   * - spare islands
     - 60 planned and placed
     - 54 placed (the trial's own plan)
   * - global placement: overflow, HPWL
     - 0.0988, 150,024 um
     - 0.0991, 158,917 um
   * - worst setup slack after placement (estimate)
     - +78.3 ps
     - +73.9 ps

The two-row arrangement is rejected: it cannot keep release 1.4's M9 straps without a cut or an
added strap, which a drop-in for the slot does not allow, and it places with 5.9% more wire and
4.4 ps less slack, since the middle band, where the grade placed intake, merge, allocator and much
of the readout, shrinks from about 33 um to 12.6 um. The four full-height columns are chosen.

Cell area by unit and density by region
---------------------------------------

``make rf64-plan-areas`` (``scripts/unit_areas.py``) sorts the standard cells by unit in release
1.4's and release 1.6's routed layouts, the copy's synthesized netlist and the part's placed
layout, and measures the chosen floorplan's regions at placement and after routing. It ran in
``make rf64-signoff`` on the build of commit 76c95b8 (run 6 of run rf64-layout, the released
floorplan). Areas are in um2, without padding.

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.4, routed
     - release 1.6, routed
     - release 1.7, synthesized
     - release 1.7, placed
   * - intake
     - 84.0
     - 83.9
     - 66.1
     - 83.8
   * - merge
     - 562.0
     - 559.2
     - 489.6
     - 560.0
   * - allocator
     - 919.3
     - 915.0
     - 766.0
     - 919.2
   * - update pipelines (eight, with the wrappers)
     - 767.5
     - 759.1
     - 730.2
     - 841.5
   * - readout
     - 1,126.5
     - 1,121.5
     - 953.5
     - 1,135.1
   * - register slave and crossings
     - 123.8
     - 124.8
     - 109.7
     - 124.0
   * - ports, tree, hold buffers, spares, taps
     - 574.6
     - 562.5
     - 25.5
     - 274.3
   * - total
     - 4,157.7
     - 4,126.0
     - 3,140.5
     - 3,937.7

The pipelines grow by 82 um2 at placement against release 1.6's routed figure, the 16 new
gates, 8 select registers and read multiplexers of the wrappers with their buffers.

.. list-table::
   :header-rows: 1

   * - region (between keep-outs)
     - cells
     - cell area (um2)
     - density on rows, placed
     - density on rows, routed
   * - south band
     - 2,783
     - 469.6
     - 55.0%
     - 62.1%
   * - bank channel 1 (pipelines 0, 1, 4, 5)
     - 6,340
     - 834.4
     - 64.2%
     - 70.2%
   * - central channel
     - 8,118
     - 1,380.8
     - 64.0%
     - 69.1%
   * - bank channel 2 (pipelines 2, 3, 6, 7)
     - 6,225
     - 835.4
     - 64.2%
     - 68.5%
   * - north band
     - 2,165
     - 417.5
     - 51.6%
     - 57.4%

Every region is at or under 65% at placement and none above 70%, as the plan asks
(``PLAN PASS``; a copy with half the central channel's rows taken out gives ``PLAN FAIL`` at
127.9%, ``make rf64-plan-areas-case``). The routed column adds the tree, hold buffers and repair,
which bring bank channel 1 to 70.2%. The readout's 257 output registers that
drive ``m_axis_`` ports stand 33.1 um from their pins on average, at most 118.2 um
(``u_readout.tlast`` to ``m_axis_tlast``), 82 of them in bank channel 2, 75 in the south band, 68
in the central channel and 32 in the north band; the port registers' timing is sign-off's.

Not measured: the two-row trial's density by region, since the region script derives regions only
from column floorplans; it was rejected on its straps and wire length above.
