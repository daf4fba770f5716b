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

Not yet measured: the cell area by unit from release 1.4's and 1.6's layouts and the copy's
netlist, and the density by region at placement of both trials, which the plan asks to be near
65% and at most 70% in every region. Until they are, the region widths of ``rf64/settings.tcl``
(bank channels of 12.216 um, central channel of 20.36 um) rest on the placement's figures above
and the routed result of run rf64-layout, not on a region table.
