compact-plan: unit areas, outline and regions of the compact derivative
========================================================================

The plan of release 1.5 (*Henan-HIST plan*, section Release 1.5) was derived from these runs, before
the first layout run of the derivative:

- ``scripts/unit_areas.py`` on the grade's routed and placed DEFs of release 1.4's build
  (``build/1ghz/pnr/final.def`` and ``6_detail_place.def``), for the cell area of each unit and of
  each region of the grade's floorplan (``make compact-unit-areas`` runs it on the grade's routed DEF
  and on the derivative's);
- the floorplan, grid and scan-swap stages of the derivative at commit 3dea50a's settings
  (``make compact-floorplan``), for the start utilization, the rows, the strap position and the
  island count;
- ``make compact-ir-estimate`` and ``make grade-ir-estimate``, the grid estimate on each grid stage.

.. list-table::
   :header-rows: 1

   * - figure
     - grade (release 1.4)
     - derivative
   * - die
     - 90.45 x 135.54 um, 12,259.6 um2
     - 83.268 x 124.74 um, 10,386.9 um2
   * - core
     - 88.29 x 133.38 um, 11,776.1 um2
     - 81.108 x 122.58 um, 9,942.2 um2
   * - start utilization (scan-mapped floorplan with spares)
     - 52.2%
     - 61.6%
   * - cells, routed, with padding
     - 4,157.7 + 207.4 um2
     - 
   * - cells, detailed placement, with padding
     - 3,835.4 + 205.8 um2
     - 
   * - placeable area between keep-outs
     - 
     - 6,570 um2 (planned density 62% at placement)
   * - SRAM columns from the core's west edge
     - 7.416 um (0.4 of the spare width)
     - 4.968 um
   * - bands south, middle, north
     - 14.54, 29.12, 14.52 um
     - 11.50, 31.41, 8.47 um
   * - west and east strips
     - 5.42 and 9.07 um (2 um halos)
     - 3.968 and 5.34 um (1 um halos)
   * - spare islands
     - 54
     - 47 (6 south, 16 middle, 5 north, 20 strips)
   * - first M9 VSS strap
     - 8.912 um
     - 7.376 um
   * - grid estimate, VDD and VSS
     - 1.40% and 1.08%
     - 1.34% and 1.07%

The first four floorplans of the derivative failed, and each changed the plan:

- with the first column 4.6 um and then 4.824 um in, the west strip (3.58 and 3.82 um) was too
  narrow for an island with two end caps and a tap (3.94 um of row). At 4.6 um the tap stage dropped
  its rows; at 4.824 um the island did not fit them, and the spare stage put the strip's two islands
  at the start of the next row segment, in the bank channel's facing halo. Its search for a span
  could run past the end of a row segment, which placed an island on no row, and is now bounded by
  the segment. At 4.8 um the columns left the strap pattern, since 1.08 + 4.8 um is off the 0.048 um
  placement grid. The first column moved to 4.968 um (the grade's 0.4 rule would give 4.523 um);
- the tap stage cuts rows by one halo all round. With 1 um, the end caps of the bank channels stood
  in the 2 um keep-out of the facing sides, and the detailed placer's check stopped on 1,064 fixed
  cells under a placement blockage. The floorplan stage now cuts the rows at each SRAM's own
  keep-out before the tap stage.

The grid estimate changes little because it loads the cells at default activity over the same
total power; the plan keeps the expected sign-off drop of about 1.7% from the area ratio, which the
sign-off run measures.
