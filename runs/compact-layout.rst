compact-layout: the derivative's layout, judged at placement and global route
==============================================================================

One layout, compact-1, was built by ``make compact-global_route`` and then ``make compact-final``
at commit 3dea50a's settings (the grid's strap position fixed at the position that the first
build had found, which left the layout unchanged and only dropped unused via definitions from the
DEF). It met every target at the first attempt, so none of the levers (regions, halos, hold
margin, sizing) was used. The four floorplans that failed before it are in run compact-plan. Slack
is in ps, setup at SS in ``func`` and hold at FF, as the flow reports it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - result
   * - global placement
     - timing-driven at the flow's target density of 0.62, final overflow 0.0995, estimated worst
       setup +86.8
   * - detailed placement
     - design area 6,056 um2 (61% of the core), worst setup +29.5 before the tree; the placed
       densities by region, cells and padding over the area between keep-outs: south band 61%,
       middle 64%, north 60%, west strips 60% and 54%, bank channels 58% to 60%, east strips 65%
       and 54%, the gap between the banks empty
   * - clock trees
     - before repair setup +11.5, hold -24.5 in ``func`` and -108.1 in ``shift`` at SS; 1,926 hold
       buffers and 148 buffers; after repair setup +26.7, hold +7.9 (the grade at this stage: +42.4,
       +8.5, 1,696 hold buffers)
   * - global route
     - overflow 942 tracks on the first routes, 36 after the main rounds, 14 and 4 in the extra
       rounds, none in the final congestion report; use 18.6% (M2) to 37.6% (M3); tightest area
       at (44.5, 58.1) um, in the middle band above pipeline 2's SRAM, at 88% of what
       detailed routing can fill; 199,662 um of wire; setup +29.8 and hold +3.5 before repair,
       +93.6 and +10.1 after, with 592 hold buffers; design area 6,334 um2 (64%)
   * - detailed route
     - 0 violations, 0 antenna violations, setup +96.3, hold +9.1
   * - ECO stage
     - 529 hold buffers on 9 endpoints under the 10 ps margin, routed again with 0 violations;
       setup +80.8, hold +10.4 on extracted parasitics
   * - sign-off (development build)
     - all 28 checks passed but ``record``, which needs ``--record`` (run compact-signoff has the
       release build); setup +86.4, hold +10.1

The router writes a congestion map only while overflow is left, and wrote none, so its final
report (use by layer and the tightest area) stands for the map.

At global route the worst register path at SS ran from ``u_merge.s2_carry[19]`` to
``u_merge.s3_inc[37]``, the merge unit's carry into its increment stage, as in the grade, and
repair took it to +93.6. The picture of the placement (``make compact-place_image``) and of the
routed layout beside the grade's (``doc/compact.png``) show cells in every region between the SRAMs
but the 3.9 um gap between the banks, the bands evenly filled and no empty north band, where the
grade's north row above the west pair was nearly empty.

The routed densities by region are 58% to 70% (south band 68%, middle 69%, north 66%, west strips
68% and 64%, channels 61% to 64%, east strips 70% and 58%), inside the plan's 70%. The tree, the
hold buffers (3,047, against the grade's 2,927) and the repairs add 317 um2 from detailed placement
to the routed layout.
