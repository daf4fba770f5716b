spare-layout: layouts of the grade with spare islands
=====================================================

Each layout was built by ``make grade-global_route`` or ``make grade-final`` from the grade's
synthesized netlist, which the spares leave unchanged (18,560 cells), at release 1.2's floorplan,
pins and grid, and judged at placement, at global route and on the flow's extracted timing. The
adopted one was judged by sign-off too (run spare-signoff). Slack is in ps at FF for hold and at
SS in ``func`` for setup, as the flow reports it.

.. list-table::
   :header-rows: 1

   * - layout
     - change against the one before
     - stage reached
     - result
     - outcome
   * - spare-1
     - 54 islands of 14 spares and two tie cells at the points of a 13 um plan, one free site
       between an island's cells where either is padded
     - detailed placement
     - the placement check failed on 54 padded spares (``spare_*_SDFHx1_0``), each one site from
       the island's ``AOI22xp5``, where the detailed placer wants a site for each cell's padding
     - two sites where two padded cells meet (SP-9)
   * - spare-2
     - the padding fixed; islands near ``hclk`` registers give their first flop only to ``hclk``
       (SP-6)
     - global route
     - start utilization 52.20%; no overflow at the end of global routing; after repair setup
       +99.8, hold +10.5 in both modes; 4 spare flops on ``hclk``; spare check passed on the
       global route's DEF, reach 12.83 um
     - routed in detail
   * - spare-3 (commit 9f89eb7)
     - the ECO stage keeps a 10 ps hold margin on the routed layout (R-2)
     - GDS
     - detailed route 0 violations, worst hold +6.7 ps at FF; the ECO's hold repair reported 7
       endpoints under the margin and added 529 ``BUFx2``, one on each of 529 nets, 519 of them in
       front of a scan input, 9 of a data input and one of an SRAM pin; after it setup +99.3, hold
       +10.2; routed again with 0 violations
     - adopted; signed off (run spare-signoff)

Global routing of spare-2 and spare-3 gave 1,056 tracks of overflow on the first routes, 23 after
the main rounds, 4 and 1 after the first two extra rounds and none after the third, and the final
congestion report shows no overflow on any layer. The stage writes a congestion report only when
overflow is left, and it wrote none. The tightest area is at (49.0, 62.7) um in the middle band, at
87% of what detailed routing can fill. The same holds for the build of run release-1.2: its last
overflow line, 1 track after four extra rounds, was followed by a fifth round and no report, so
the one track recorded for release 1.2 (run grade-signoff) was not in its released layout. It was
read from an earlier build, whose report put it at (73.0, 83.2) um below pipeline 7's SRAM.

The hold of release 1.2 (+2.9 ps in ``shift``, +4.2 ps in ``func``, port ``scan_in[4]`` to the
head of chain 4) was traced stage by stage in that release's build. Repair left the path at
+18.1 ps in ``shift`` at global route. The detailed router moved the 14 fF net from the port's
buffer to the chain's head from M2, M4 and M5 to M6 and M7, which took 11.1 ps of wire delay, and
the faster slew at the scan input took 4.1 ps more through the flop's hold time. With sign-off's
parasitics loaded in the flow's timer the path stays where the flow put it, so extraction is not
the cause. The flow and sign-off differ by up to 3.6 ps in the register that the port budgets
refer to. The ECO stage repaired hold only below 0 ps. In spare-3 the ports' chain heads are no
longer the worst: sign-off's worst hold path at FF runs from a spare flop to the next scan input.

The development build of spare-3 gave ``final.def`` with sha256 ``2482ff55104ae425...`` and
``final.gds`` ``87c38250bb79af2d...`` (first 16 digits). Releases 1.0 and 1.1 rebuilt from an
empty folder at commit 9f89eb7 gave ``final.def`` ``48cd8d681077e9b8...`` and
``cecf3be089487787...``, byte for byte those of runs release-1 and eco1-1, with every stage DEF of
release 1.0 up to the tree equal to release 1.2's build.
