spare-plan: island count against the planned reach
==================================================

``make grade-spare-plan SPARE_PLAN_CELLS=<release 1.2's final.def>`` (commit 68fb135) runs the
grade's scan swap stage on the grade's power grid stage once for each planned reach from 15 to
11 um, each in a folder of its own, and ``scripts/spare_reach.py`` measures the logic cells of
release 1.2's routed layout (run release-1.2, 23,580 cells without taps and fill) against the
centres of the islands that the stage placed. The floorplan, rows and taps are those of release
1.2, so each island stands where the grade with spares puts it. It is a placement run only.

.. list-table::
   :header-rows: 1

   * - planned reach (um)
     - islands (south, middle, north, strips)
     - spares
     - spare flops
     - worst distance (um)
     - worst cell
   * - 15
     - 44 (6, 12, 6, 20)
     - 616
     - 88
     - 14.55
     - ``rebuffer173``, nearest island middle11
   * - 14
     - 48 (7, 14, 7, 20)
     - 672
     - 96
     - 13.58
     - ``output1916``, nearest island strip8
   * - 13
     - 54 (8, 16, 8, 22)
     - 756
     - 108
     - 12.66
     - ``u_pipe_5.issue_word[1]``, nearest island north4
   * - 12
     - 68 (10, 20, 10, 28)
     - 952
     - 136
     - 11.66
     - ``hold5276``, nearest island middle4
   * - 11
     - 76 (12, 24, 12, 28)
     - 1,064
     - 152
     - 10.96
     - ``_19333_``, nearest island south5

Every planned reach keeps release 1.2's cells inside the 15 um bound. The grade takes 13 um
(``spare_plan_reach``, ``spare_islands`` 54): the worst cell stays 2.3 um inside the bound for a
placement that moves around the islands, at 756 spares, in the plan's range of 650 to 800. At
15 um the margin is 0.45 um. Not measured here: the reach on the placement with spares, which the spare check gives
(run spare-layout).
